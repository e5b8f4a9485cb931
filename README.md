# namibe-rlq

namibe-rlq is the remote-load return queue of one GPU scale-up endpoint. Warps
issue remote loads, each slice splits them into tagged line requests, and the
link layer returns the data out of order. Returns land in a banked buffer, a
per-warp group counter counts them back in, and a completed load is drained to
its SM and its warp woken. The block is eight slices of one RTL (`rlq_slice`,
ten SRAM macros each, hardened in a north and an east floorplan variant) under
a shared L-shaped top (`rlq_top`), in ASAP7 at 943 ps (1.06 GHz).

![North slice variant after routing (run B5), metal layers M2 to M6](runs/img/slice_n5_routed.png)

The specification is in `doc/`: the interface (ports, registers, resets and
the outcome wherever requests meet), the plan (units, pipeline, floorplan,
clocking, power grid and the derivation of the sizes and margins) and the
review table. Runs and their records are in `runs/`.

## Status

Nothing is signed off. RTL freeze is declared in the plan, at the commit
that added the top's request buffers and link pin registers. The north slice
was rebuilt on the frozen RTL and its full `signoff run` is OPEN with only
slack open (B5). The east slice's recorded sign-off is still that of B4,
before RTL freeze and the IR fix. The top reaches global route without
overflow and nearly meets timing (T7); its detailed route was still
converging when this pass closed, so it has no routed database, GDS or
sign-off yet. Each figure below names the run that made it, and figures that
rest on the typical-only SRAM views are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained returns per cycle | at least 2.0 | 2.0, and 2.0 with every credit used at the contract's latest | bench `+test=sustained` |
| Return to wake, uncontended | at most 7 cycles | 7 | bench `+test=latency` |
| Slice setup at SS, 943 ps, every mode | no negative slack | north -38.0 ps (B5), east +1.0 ps (B4), sign-off, routed | B5, B4 |
| Slice hold at FF and SS, every mode | no negative slack | north -30.9 ps (B5), east -1.4 ps (B4) at FF, sign-off, routed | B5, B4 |
| Top setup at SS, 943 ps | no negative slack | -17 ps after global route, with the views of B3 and B4 | T7 |
| Top hold at SS and FF | no negative slack | +5.3 and +4.4 ps after global route, SM inputs left to the slices | T7 |
| Clock pin slew at TT | at most 60 ps | north 52.0 ps (B5), east met (B4) | B5, B4 |
| SLVT share | at most 25% | north 11.4% (B5), east 10.9% (B4) | B5, B4 |
| Slice starting utilization | 54% | 54.2% at the floorplan, 58.5% (north) and 58.4% (east) final | B3, B4 |
| Channels between slices | at most 12 um | 4.2 to 4.7 um | T3 |
| Static IR drop, slice share | 0.6% per rail at virus power | north VDD 0.50%, VSS 0.41% (B5); east 0.88% and 0.93% (B4) | B5, B4 |
| Static IR drop, top share | 1.8% per rail at virus power | not run, the top is not routed | |
| Virus to sustained power | at least 1.3 | 1.174 (north), 1.252 (east) on the B3 and B4 netlists | W3 |
| Line and branch coverage | at least 90% | slices 100% and 100%, top 99.5% and 99.0% | CI |
| Slice DRC and LVS | clean | pass (sign-off decks) | B5, B4 |
| Group count G | 2 to 4, nearest 22,000 cells | G = 2 (21,148 synthesized cells at freeze) | S1, B5 |

Closed: the specification and review table, both protocol models (`make
model`), the full RTL with 80 macros and memory BIST, frozen after the
changes that the layout runs called for, the self-checking bench with twelve
runs passing at every level and the mutant and coverage bars met in CI,
constraints by mode at both levels, both slice variants through clock tree,
routing, an SLVT-swap ECO, GDS and hand-off views, the north slice rebuilt
within its IR share and clock slew limit, the gate-level bench (memory BIST
included) on the final slice netlists, and the top's floorplan, power grid
with its bumps, placement, clock tree and global route.

Open, each with its figure in `signoff/pending`: the top's detailed route,
GDS and sign-off, and with them flat timing and the top's IR maps; the north
slice's setup at the write-buffer entry gates and hold on the SM issue
inputs; the east slice's rebuild with the IR fix; and the power ratio on the
final netlists.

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
