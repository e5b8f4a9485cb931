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
clocking, power grid and the derivation of the sizes and margins) and the
review table. Runs and their records are in `runs/`.

## Status

Nothing is signed off. RTL freeze is declared in the plan, at the commit
that added the top's request buffers and link pin registers. Every level now
has a routed database and GDS from the committed scripts. The full `signoff
run` of each slice is recorded in `runs/signoff.csv`: the north slice is OPEN
with only slack open (B5), and the east slice FAILS on slew with slack open
(B6). The top's full run (T8) is recorded too and FAILS with 19 checks
passed, on its routing at the notch's inner corner, its grid's via spacing,
IR drop, slew, clock skew and slack. Every miss is listed with its figure in
`signoff/pending`. Each
figure below names the run that made it, and figures that rest on the
typical-only SRAM views are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained returns per cycle | at least 2.0 | 2.0, and 2.0 with every credit used at the contract's latest | bench `+test=sustained` |
| Return to wake, uncontended | at most 7 cycles | 7 | bench `+test=latency` |
| Slice setup at SS, 943 ps, every mode | no negative slack | north -38.0 ps (B5), east -32.0 ps (B6), sign-off, routed | B5, B6 |
| Slice hold at FF and SS, every mode | no negative slack | north -30.9 ps (B5), east -27.4 ps (B6) at FF, sign-off, routed | B5, B6 |
| Top setup at SS, 943 ps | no negative slack | -137 ps in sign-off with the slice views, -141 ps flat | T8 |
| Top hold at SS and FF | no negative slack | -79 ps (SS) and -70 ps (FF) in sign-off, -84 and -74 ps flat; -632 ps in shift | T8 |
| Clock pin slew at TT | at most 60 ps | north 52.0 ps (B5), east met (B6) | B5, B6 |
| SLVT share | at most 25% | 10.2% over the top and eight slices | T8, B5, B6 |
| Slice starting utilization | 54% | 54.2% at the floorplan, 58.8% (north) and 58.6% (east) final | B5, B6 |
| Channels between slices | at most 12 um | 4.1 (north) and 5.4 um (east) | T8 |
| Static IR drop, slice share | 0.6% per rail at virus power | north VDD 0.50%, VSS 0.41% (B5); east 0.38% and 0.44% (B6) | B5, B6 |
| Static IR drop, top share | 1.8% per rail at virus power | VDD 5.54%, VSS 5.76% at the junction and the spine's notch edge | T8 |
| Virus to sustained power | at least 1.3 | 1.174 (north, W3), 1.241 (east, B6) | W3, B6 |
| Line and branch coverage | at least 90% | slices 100% and 100%, top 99.5% and 99.0% | CI |
| Slice DRC and LVS | clean | pass (sign-off decks) | B5, B6 |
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

Open, each with its figure in `signoff/pending`: the top's routing
violations at the notch's inner corner, its IR drop, slew, setup and hold,
flat timing across the levels, the slices' setup at the write-buffer entry
gates and hold on the SM issue inputs (a metal ECO that clears them before
its route is written but not yet in the stage chain), the east slice's slew
on one net, and the power ratio.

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

Test command: `make ci`
