# namibe-rlq

namibe-rlq is the remote-load return queue of one GPU scale-up endpoint. Warps
issue remote loads, each slice splits them into tagged line requests, and the
link layer returns the data out of order. Returns land in a banked buffer, a
per-warp group counter counts them back in, and a completed load is drained to
its SM and its warp woken. The block is eight slices of one RTL (`rlq_slice`,
ten SRAM macros each, hardened in a north and an east floorplan variant) under
a shared L-shaped top (`rlq_top`), in ASAP7 at 943 ps (1.06 GHz).

![The top after its second ECO (run T16), with the eight slices' layouts merged](runs/img/top_routed_t16.png)

The specification is in `doc/`: the interface (ports, registers, resets and
the outcome wherever requests meet), the plan (units, pipeline, floorplan,
clocking, power grid and the derivation of the sizes and margins), the
review table, the integration notes (outline, pins, bumps, clocks, resets,
test access, port budgets, hand-off views and what is open) and the hot-spot
note (the straps, vias and buffer moves made for IR, routing and timing hot
spots). Runs and their records are in `runs/`.

## Status

The design is not signed off. Both slices, whose RTL is unchanged, reach
`SIGNOFF PASS` in run B9j (flow of commit `cdc40af`), and again, rebuilt
from an empty build folder with the same figures, in B9r (flow of commit
`97dfa03`). The top's RTL sets a slice's `BIST_STATUS` done bit at the
edge that clears its busy bit (review row L35; the bench's `regs` run
reads `BIST_STATUS` around eight staggered test ends), and the top's bumps
share one 50 um lattice of 44 bumps per rail with an M9 mesh of both rails
(L36). The top of this RTL and lattice has been built on both slices'
final views through detailed routing (T18, flow of commit `93bb75b`): 61
router violations after ten iterations, 45 of them M3 markers against the
grid's power stacks, and after extraction setup -3.9 ps and hold -35.1 ps
(SS) and -25.5 ps (FF), which the ECO's swaps and 207 delay cells take to
setup +5.2 ps and hold +4.2 ps (SS) and +4.0 ps (FF) before their 446 nets
are routed again, in the flow's own figures. The ECO's route, the final
database, GDS and sign-off, its
IR drop and the flat total, and the final-netlist checks of the top have
not run; a trial on placed slices puts the top's drop at about 1.75% (VDD)
and 1.86% (VSS) against the top's share of 1.8% (estimate, G6). Every other top figure
below is of T16, built from the previous RTL and bump plan on B9j's views, and the figures of earlier runs
that no later build measured carry their run names. T16's final database
(its second ECO, flow of commit `ed91a8a` with its reroute rounds turned
off, which commit `462cf44` makes the flow) has 18 router violations, meets
setup in every mode (+5.4 ps at SS) and hold at SS (+6.1 ps), and misses
hold by 0.7 ps at one FF endpoint. Its sign-off ended in SIGNOFF FAIL with
20 groups passing, DRC among them: slack, clocks (port skew 75.7 ps at SS,
clock pin slew 78.2 ps at TT), routing and LVS (4 shorts at the router's
markers) are open, and IR could not run, since the committed bump file had
not been written again after the outline grew to 563.3 um (the flow now
stops before placement when the file and the grid differ). Every miss is
listed with its figure in `signoff/pending`. Figures that rest on the
typical-only SRAM views are estimates. The runs B7, B8 and T8 in
`runs/signoff.csv` stand for the RTL before the counter gating (review row
L10) and the spine's drop registers (L16).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained returns per cycle | at least 2.0 | 2.0, and 2.0 with every credit used at the contract's latest | bench `+test=sustained` |
| Return to wake, uncontended | at most 7 cycles | 7 | bench `+test=latency` |
| Slice setup at SS, 943 ps, every mode | no negative slack | north +5.3 ps, east +0.3 ps, sign-off, routed | B9j, B9r |
| Slice hold at FF and SS, every mode | no negative slack | north +3.8 ps, east +2.4 ps at FF, sign-off, routed | B9j, B9r |
| Top setup at SS, 943 ps | no negative slack | +5.4 ps in func and mbist (final flow reports and sign-off, T16 after its second ECO); -15.1 ps after extraction before the ECO | T16 |
| Top hold at SS and FF | no negative slack | +6.1 ps at SS in every mode; -0.7 ps at FF at one endpoint, `u_ingress.g_entry[12].data[21]` (SI), in func, shift and mbist (sign-off, T16 after its second ECO) | T16 |
| Flat timing across the levels | no negative slack in every mode at SS and FF | setup -62.2 ps at SS at the SM issue inputs into `u_slice_7` (flat view's later reference, review row L34), hold -7.1 ps (SS) and -3.2 ps (FF) into the slices' `return_valid` (`scripts/flat_timing.sh`) | T16, B9j |
| Clock pin slew at TT | at most 60 ps | north 37.3 ps, east 32.6 ps | B9j, B9r |
| SLVT share | at most 25% | 10.2% over the top and eight slices | T8, B5, B6 |
| Slice starting utilization | 54% | 54.2% at the floorplan, 58.8% (north) and 58.6% (east) final | B5, B6 |
| Slice outline | 18,000 to 18,450 um2 | 18,333 um2 (135.401 um square) | B9 |
| Channels between slices | at most 12 um | 4.1 (north) and 5.4 um (east) | T8 |
| Static IR drop, slice share | 0.6% per rail at virus power | north VDD 0.517%, VSS 0.508%; east VDD 0.546%, VSS 0.523% | B9j, B9r |
| Static IR drop, top share | 1.8% per rail at virus power | not measured on the shared bump lattice; about 1.75% (VDD) and 1.86% (VSS) (estimate, T11 scaled by a trial on placed slices); T11 read VDD 1.39%, VSS 1.37% with 88 bumps per rail | G6, T11 |
| Static IR drop, flat top with the slices | at most 3% per rail at 1.25 times virus power | not measured on the shared bump lattice; T11 read VDD 2.356%, VSS 2.258% (`scripts/ir_total.py`, top plus worst slice) | T11, B8, B7 |
| Virus to sustained power | at least 1.3 on the whole block | 1.701 (top's own cells 1.593, slices 1.826) | W5 |
| Line and branch coverage | at least 90% | slices 100% and 100%, top 99.5% and 99.0% | CI |
| Slice DRC and LVS | clean | pass (sign-off decks), routing clean, both variants | B9j, B9r |
| Top routing violations | none | 18 after the second ECO's ten router iterations: 9 about the kept clock net `clknet_0_u_ingress.g_entry[8].entry_clk`, 6 M3 markers at the grid's power stacks, 3 others (T16; its own route: 40); the current top's route, before its ECO: 61, 45 of them M3 markers at the grid's power stacks (T18) | T16, T18 |
| Group count G | 2 to 4, nearest 22,000 cells | G = 2 (21,755 synthesized cells with the gated counters) | B9 |

Closed: the specification and review table, both protocol models (`make
model`), the full RTL with 80 macros and memory BIST, the self-checking
bench with twelve runs passing on the RTL (on the netlists of B9j and T16
before the `regs` run took its sweep of BIST ends) and the mutant and
coverage bars met in CI, constraints by mode at both levels, the power virus at the
specification's issue rate with its ratio on the whole block (W5), both
slices signed off (B9j, and rebuilt in B9r) with scan shift and capture and
the four-state reset passing on their final netlists (N5, B9r), and scan and memory BIST over all 80
macros on T16's final netlist (N6).

Open, each with its figure in `signoff/pending` where a check measured it:
the ECO, GDS and sign-off of the top built from the current RTL and bump lattice (T18, routed, 61 router violations);
T16's hold miss at FF, port skew, clock pin slew, router violations and
LVS shorts; the top's IR drop on the shared lattice and the flat total;
flat timing across the levels (review row L34); the four-state reset check
on the final netlists of the top with its slices in place, which has run
only on a synthesized top with placed slices; and the hand-off set of T16,
which was not written. Of the mutants that survived the sign-off's draws,
one is now caught by the `burst` run, and two are shown equivalent by
`make proofs` (SBY, one of them on a copy with 4 warps), which the top's
draw (30 of 30, 19 of 20 caught) and the slices' draws still list (V1). The link return inputs' hold
cells could be cut by clocking their capture registers earlier than the
mean, which is not yet in the flow.

## Tools

The project needs the tools of this machine kind: OpenROAD-flow-scripts with
OpenROAD and Yosys (with `read_slang`), Verilator 5, SBY with ABC for the
mutant proofs, KLayout, Python 3 with NumPy, rumur for the protocol models,
and the `signoff` command, which is the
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
| `make proofs` | SBY proofs that the surviving mutants change no output, each beside a failing twin (about 2 minutes) |
| `make signoff` | every level rebuilt to GDS, the full `signoff run` of each and the project's own checks (hours) |
| `make check-power`, `make virus-activity` | the virus-to-sustained ratio on the whole block, and the block's virus dump, from the final netlists |
| `make check-ir-total` | the top's drop plus the worst slice's drop per rail at 1.25 times the virus power, against 3% |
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
