# namibe-rlq

namibe-rlq is the remote-load return queue of one GPU scale-up endpoint. Warps
issue remote loads, each slice splits them into tagged line requests, and the
link layer returns the data out of order. Returns land in a banked buffer, a
per-warp group counter counts them back in, and a completed load is drained to
its SM and its warp woken. The block is eight slices of one RTL (`rlq_slice`,
ten SRAM macros each, hardened in a north and an east floorplan variant) under
a shared L-shaped top (`rlq_top`), in ASAP7 at 943 ps (1.06 GHz).

![The top after routing (run T8), with the eight slices' layouts merged](runs/img/top_routed_t8.png)

The specification is in `doc/`: the interface (ports, registers, resets and
the outcome wherever requests meet), the plan (units, pipeline, floorplan,
clocking, power grid and the derivation of the sizes and margins), the
review table, the integration notes (outline, pins, bumps, clocks, resets,
test access, port budgets, hand-off views and what is open) and the hot-spot
note (the straps, vias and buffer moves made for IR, routing and timing hot
spots). Runs and their records are in `runs/`.

## Status

The east slice is signed off: its full `signoff run` (B7, a metal ECO on the
routed slice of B6) ends in `SIGNOFF PASS`. The north slice (B8, the same
ECO with a full reroute) and the top are not signed off. RTL freeze is
declared in the plan, at the commit that added the top's request buffers
and link pin registers. Every level has a routed database and GDS from the
committed scripts, and the full `signoff run` of each is recorded in
`runs/signoff.csv`. The north slice FAILS on one routing marker with slack
open (B8). The top's last full run (T8) FAILS with 19 checks passed. A new
top grid brings the drop to 0.93% and 1.37% on T8's database (G5), and the
top built on it (T10) was still in detailed route when this status was
written, with its violations gathered around the notch's inner corner.
Every miss is listed with its figure in `signoff/pending`. Each figure below
names the run that made it, and figures that rest on the typical-only SRAM
views are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained returns per cycle | at least 2.0 | 2.0, and 2.0 with every credit used at the contract's latest | bench `+test=sustained` |
| Return to wake, uncontended | at most 7 cycles | 7 | bench `+test=latency` |
| Slice setup at SS, 943 ps, every mode | no negative slack | east +5.1 ps (B7), north -28.9 ps (B8), sign-off, routed | B7, B8 |
| Slice hold at FF and SS, every mode | no negative slack | east +2.6 ps (B7), north -10.8 ps (B8) at FF, sign-off, routed | B7, B8 |
| Top setup at SS, 943 ps | no negative slack | -137 ps in sign-off with the slice views, -141 ps flat | T8 |
| Top hold at SS and FF | no negative slack | -79 ps (SS) and -70 ps (FF) in sign-off, -84 and -74 ps flat; -632 ps in shift | T8 |
| Clock pin slew at TT | at most 60 ps | east 35.4 ps (B7), north 56.2 ps (B8) | B7, B8 |
| SLVT share | at most 25% | 10.2% over the top and eight slices | T8, B5, B6 |
| Slice starting utilization | 54% | 54.2% at the floorplan, 58.8% (north) and 58.6% (east) final | B5, B6 |
| Channels between slices | at most 12 um | 4.1 (north) and 5.4 um (east) | T8 |
| Static IR drop, slice share | 0.6% per rail at virus power | east 0.44% (B7), north 0.49% (B8) | B7, B8 |
| Static IR drop, top share | 1.8% per rail at virus power | VDD 0.93%, VSS 1.37% with the committed grid on T8's database; T8 as routed 5.54% and 5.76% | G5, T8 |
| Virus to sustained power | at least 1.3 | 1.174 (north, W3), 1.241 (east, B6) | W3, B6 |
| Line and branch coverage | at least 90% | slices 100% and 100%, top 99.5% and 99.0% | CI |
| Slice DRC and LVS | clean | pass (sign-off decks), north has one router marker left | B7, B8 |
| Top routing violations | none | 361 after ten router iterations, 254 of them at the notch's inner corner | T8 |
| Group count G | 2 to 4, nearest 22,000 cells | G = 2 (21,148 synthesized cells at freeze) | S1, B5 |

Closed: the specification and review table, both protocol models (`make
model`), the full RTL with 80 macros and memory BIST, frozen after the
changes that the layout runs called for, the self-checking bench with twelve
runs passing at every level and the mutant and coverage bars met in CI,
constraints by mode at both levels, both slice variants and the top through
clock tree, routing, fill and GDS with their hand-off views, the slices
within their IR share, and the gate-level bench (memory BIST included) on
the final netlists of every level.

Open, each with its figure in `signoff/pending`: the top's routing around
the notch's inner corner, where the new grid's denser spine stacks now meet
the junction's cells, its IR drop as routed, slew, setup and hold, flat
timing across the levels, the north slice's setup, hold and one routing
marker, and the power ratio.

## Tools

The project needs the tools of this machine kind: OpenROAD-flow-scripts with
OpenROAD and Yosys (with `read_slang`), Verilator 5, KLayout, Python 3 with
NumPy, rumur for the protocol models, and the `signoff` command, which is the
project's sign-off. Only `SIGNOFF PASS` from `signoff` counts as signed off.

## Use

| Command | What it does |
|---|---|
| `make sim` | builds the bench in Verilator and runs all twelve runs |
| `make model` | checks both Murphi models (outside CI, a few minutes) |
| `make slice-n-place`, `make slice-e-place` | slice synthesis, floorplan and placement with a timing report |
| `make slice-n-gds`, `make slice-e-gds` | the slice through clock tree, routing, ECO, GDS and its hand-off views |
| `make slice-n-check` | the placed slice held to its floorplan, scan and constraint targets |
| `make top-place` | top synthesis, floorplan, power grid and placement |
| `make top-cts`, `make top-route`, `make top-gds` | the top's clock trees, routing and GDS, from the slice views in `build/` |
| `make bench`, `make mutants`, `make early` | `signoff run` on the sources, the mutants and the constraints of every level |
| `make coverage` | line and branch coverage of all bench runs at every level |
| `make signoff` | every level rebuilt to GDS, the full `signoff run` of each and the project's own checks (hours) |
| `make cases` | each own check run on its kept bad input, where it must fail |
| `make ci` | everything that CI runs |

Build products go to `build/`, which can be a link to a cache folder. A stage
reruns only when the content of its inputs changes.

## Hand-off views

`make handoff` writes the hand-off set of every level into
`build/handoff/<level>/`, where the level is `rlq_slice-n`, `rlq_slice-e` or
`rlq_top` and each file is named after its cell (`rlq_slice_n`, `rlq_slice_e`
or `rlq_top`). `make handoff-n`, `make handoff-e` and `make handoff-top`
write one level, and the top's Liberty and constraints read the slices'
hand-off views of the same corner, so `handoff-top` writes those first. The
targets read the final databases where they stand and never rebuild them.
`make slice-n-gds` and `make -f flow/top/Makefile handoff` build the level to
GDS first.

| View | Path | Target |
|---|---|---|
| Layout | `<cell>.gds` | `make handoff` |
| Abstract | `<cell>.lef` | `make handoff` |
| Liberty at SS, TT and FF | `<cell>_slow.lib`, `<cell>_typical.lib`, `<cell>_fast.lib` | `make handoff` |
| Netlist of the logic cells | `<cell>.v` | `make handoff` |
| Netlist with taps, fill, decaps and supply pins | `<cell>_physical.v` | `make handoff` |
| Parasitics | `<cell>.spef` | `make handoff` |
| Constraints of each mode | `<cell>_func.sdc`, `<cell>_shift.sdc`, `<cell>_mbist.sdc` | `make handoff` |
| Scan shift and capture on the final netlists | `build/scan/final-*/sim.log` | `make check-final-scan` |
| Memory BIST on the nine final netlists | `build/bist/final/*.log` | `make check-final-bist` |

Each Liberty view is a timing model of the routed level, written in an
OpenROAD session of its own corner with propagated clocks and the extracted
parasitics, so the slice views carry the slice's clock insertion delay. The
ASAP7 extraction rules hold one process corner, so one SPEF serves all three
corners. The constraints are written by OpenROAD from the committed mode
files on the final database, and their port budgets name the reference
register's clock pin, so they need none of the sign-off procedures. Timing
that depends on the SRAM macros rests on their typical-only views and is an
estimate.

Test command: `make ci`
