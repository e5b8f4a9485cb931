Top on the final slice views
============================

Run T15 builds the top from synthesis with the flow of commit ``2377f54``
on B9j's views, the final views of both signed-off slices. It is the first
top with the padded band along the notch's top edge (review row L25).
Run T16 takes T15's placement unchanged and runs the back end again with
the flow of commit ``a6cfbd7``, whose changes act on T14's comparison of
its estimates with its extraction (see the T14 record and review rows L27
to L29):

* M5 to M7 are estimated with values fitted to T14's extraction, and global
  route repairs setup to a 20 ps margin;
* the clock feeds have a buffer every 60 um instead of 120;
* the return registers beside each slice (``u_xbar_final_N``) are clocked
  80 ps later than the rest of the top at SS;
* the repair constraints time both resets as shift mode does;
* a stage after the route mends extracted misses by threshold swaps alone.

Clock tree and global route
---------------------------

From the stages' own reports::

    T15 cts: after repair: setup WNS -28.7 ps TNS -492.9 ps at slow, hold WNS 1.5 ps at slow and 2.0 ps at fast, 52982 cells, 5395 hold buffers
    T15 grt: final: setup WNS -3.5 ps TNS -10.3 ps at slow, hold WNS 5.7 ps at slow and 5.1 ps at fast, 54677 cells, 5405 hold buffers
    T16 cts: after repair: setup WNS 0.5 ps TNS 0.0 ps at slow, hold WNS 7.0 ps at slow and 1.0 ps at fast, 53460 cells, 5660 hold buffers
    T16 grt: before repair: setup WNS -68.9 ps TNS -4533.3 ps at slow, hold WNS 9.5 ps at slow and 1.5 ps at fast, 53460 cells, 5660 hold buffers
    T16 grt: final: setup WNS -1.0 ps TNS -1.0 ps at slow, hold WNS 8.3 ps at slow and 4.0 ps at fast, 55116 cells, 5687 hold buffers

Neither global route has overflow on any layer (M7 at 33.6% and 33.2%, M6
at 24.0% and 20.6%). T16's global-route figures rest on the fitted wire
values, which read T14's extracted misses within a few ps and err on the
slow side (T14 record); T15's rest on the platform's. T16's worst path is
still the select path into ``u_xbar_final_4``, at -1.0 ps, and its next
ones are the SM issue inputs of ``u_slice_3``, at +0.3 ps.

T16's tree clocks the top's registers at a mean of 723.2 ps at SS, against
683.0 ps in T15, with the spine registers at up to 806.1 ps. The feeds now
have up to ten repeaters (``u_slice_4``, 505 um), and reach the slices'
``clk`` pins within -11.4 to +20.7 ps of their targets at SS and -12.0 to
+7.1 ps at FF. The 40 ps of extra latency come from the branch balance: it
delays every branch to the latest one and measures again, and a branch
that overshoots in one round raises the target of the next. T16's three
rounds added 440 delay buffers (T15: 330) and ended with the branches at
657 to 678 ps (T15: 634 to 652 ps). This costs about 4 ps of derate on the
paths between branches and is left for a later run.

The band along the notch's top edge at global route, T16, in the window of
T14's picture (hold cells black, ingress orange, crossbar red, request merge
blue; the notch is the empty lower left):

.. image:: img/top_notch_band_t16_grt.png
   :width: 70%

Detailed route of T15
---------------------

T15's route ran on eight threads until T16's global route was done, and
was stopped during iteration 6, since T16 supersedes it. Violations
after each iteration, with those within 6 um of the notch's inner corner
and those in the band west of it (x = 350 to 365.6 um, y = 555 to 575 um),
against T14::

    iteration             0      1      2     3    4    5
    T15               32577   4870   3560   361   87   62
    T15 corner            -    180    216    75   38   38
    T15 band              -    224    157     9    0    0
    T14               29778   5486   4494   823  446  318
    T14 corner            -    196     84    25   21    6

The padding cleared the band. The route converged faster than T14's (62
violations after iteration 5 against 318, and 1 hour 52 minutes of
iterations against 3 hours 14 minutes), and its iterations took 26, 36,
24, 14, 5 and 7 minutes.

The 38 markers at the corner stayed through iterations 4 and 5. All but
one lie within 0.6 um of the obstruction's corner point (371.632, 561.6) and name
the obstruction or nets that pass it: metal spacing and end-of-line
keep-outs on M4 to M7, and shorts on M2 and M3 where a wire cuts 9 nm into
the notch. The nets run from the band's input and hold buffers, west of
the corner and above the notch's top edge, to the link capture registers
``u_ingress.arrival_data`` and repair buffers east of the notch's vertical
edge and 10 um below the corner (for example ``net107`` from ``input107``
at (349.4, 567.9) to ``hold33092`` at (372.4, 552.3)), so that every one
turns the corner as closely as the router allows. T14 cleared its corner
markers by its tenth iteration; whether T16 does is the next thing its
route shows.

Detailed route of T16
---------------------

T16's route ran on 14 threads, alone on the machine apart from a niced CI
run during its first hour (peak 34.7 GB). Violations after each iteration,
with those within 6 um of the corner, in the band, and along the notch's
vertical edge below the corner (x = 371.6 to 380 um, y below 555 um)::

    iteration             0      1      2     3    4    5    6    7    8    9   10
    T16               30387   5777   4046   377  128  108   91   77   73   70   40
    T16 corner            -    142    187    30   29   29   31   31   31   31   20
    T16 band              -    675    244    13    0    0    0    0    0    0    0
    T16 vertical edge     -    528    367    42   29   25   24   23   23   23    5
    minutes              16     22     15    10    6    5    5   24   24   24   23

The band stays clear, as in T15. Iterations 7 to 9 took 24 minutes each
and cleared 21 markers between them, none at the corner or the edge. After
iteration 8, the 73 were:

* 31 at the corner point, as in T15: metal spacing and end-of-line rules
  against the notch's obstruction on M4, M6 and M7, and shorts on M2 to M4
  where wires that turn the corner cut into it or touch each other;
* 23 along the vertical notch edge below the corner: 18 M4 and M6 spacing
  markers against the obstruction, from wires that run along the edge, and
  5 M3 markers against the power stacks of the spine's grid (x = 377 um);
* 19 M3 markers elsewhere, 16 of them against the grid's power stacks.

The tenth iteration cleared every marker against the notch's obstruction
and ended the route at 40 violations: 20 shorts and spacing markers between
signal wires at the corner point, 5 M3 markers against the spine grid's
stacks at the vertical edge and 15 more elsewhere. The route took 2 hours
56 minutes in all.

Extraction and the swap stage
-----------------------------

The swap stage extracted T16's filled database and timed it with the repair
constraints::

    eco: routed: setup WNS -15.1 ps TNS -65.1 ps at slow, hold WNS -38.9 ps at slow and -28.1 ps at fast
    eco: after setup swaps: setup WNS 5.0 ps TNS 0.0 ps at slow, hold WNS -38.9 ps at slow and -28.1 ps at fast
    eco: 23 cells swapped to LVT on short hold paths
    eco: after hold swaps: setup WNS -966.0 ps TNS -2574.5 ps at slow, hold WNS -38.9 ps at slow and -28.1 ps at fast

T14 had read -104.1 ps of setup at the same point. The data path swaps met
setup. The hold misses are at scan inputs (worst
``u_xbar_final_5.rtn_tag[10]``, -38.9 ps at SS, and three more of
``u_xbar_final_5`` at -18.6 to -28.3 ps), where scan chains enter the
spine registers that are now clocked 80 ps late, and at scan inputs in the
east request merge and the ingress (-9 to -15 ps). The step that swaps
SLVT cells on short hold paths back to LVT then took the worst setup to
-966.0 ps, which the step's own check at each swapped cell should prevent;
the cause is not yet found, so the stage was stopped there and wrote no
database. Its first run on T14 had swapped no cell in that step.

The cause was found in the next runs of the stage (review row L30): the
swapped cells were registers (scan flip-flops on short scan paths), and
after a register swap the worst slack that the timer keeps between updates
read -966.0 ps while every path search read +5.0 ps; a full timing update
gave +5.0 ps again. The stage's guards read that kept figure.

ECO with delay cells and a route of the changed nets
----------------------------------------------------

The stage was then extended (flow of commit ``a57a480`` and after): its
hold step leaves registers and clock gates, its guards read the worst slack
from a path search, hold misses that the clock side leaves get a delay cell
on their last pin, and the nets of the delay cells and of the detailed
route's markers lose their wires and are routed in detail by a second
session (``eco_route.tcl``), which then fills the rows. Each run below
repeats the first session on T16's filled database; the figures of that
session were the same in every run::

    eco: routed: setup WNS -15.1 ps TNS -65.1 ps at slow, hold WNS -38.9 ps at slow and -28.1 ps at fast, 55116 cells, 5687 hold buffers
    eco: after setup swaps: setup WNS 5.0 ps TNS 0.0 ps at slow, hold WNS -38.9 ps at slow and -28.1 ps at fast
    eco: 20 cells swapped to LVT on short hold paths
    eco: after hold swaps: setup WNS 5.0 ps TNS 0.0 ps at slow, hold WNS -38.9 ps at slow and -28.1 ps at fast
    eco: 124 clock cells swapped to SLVT
    eco: after clock swaps: setup WNS 5.0 ps TNS 0.0 ps at slow, hold WNS -13.2 ps at slow and -19.8 ps at fast
    eco: 38 delay cells added on short hold paths in 2 rounds
    eco: after hold cells: setup WNS 5.0 ps TNS 0.0 ps at slow, hold WNS 2.1 ps at slow and 2.0 ps at fast, 55154 cells

The clock swaps took hold from -38.9/-28.1 ps to -13.2/-19.8 ps. The 38
delay cells (33 HB1, 4 HB2 and one HB3) met what was left, all at scan
inputs: 17 in the east request merge, 15 in the ingress, 4 at
``u_xbar_final_5`` and 2 in the crossbar. The detailed route
of the changed nets took four runs that stopped or failed, each for a cause
that the next one removes (review row L31):

* With the nets of every cell within a micron of each of the 40 markers
  (850 nets), the database that the first session wrote after extraction
  had lost the router's patches: 44,539 markers a tenth of the way into the
  first iteration. Stopped. The database is now written ahead of
  extraction.
* The router then stopped with DRT-1231 at
  ``u_ingress.g_entry[6].data[51]`` (SE), where a kept wire was split on the
  pin. Nets split on a pin are now routed again, as in the slice's ECO.
* Next it stopped with DRT-0206 after its first iteration: the port net
  ``reg_addr[10]``, one of the 850, was left with an unconnected pin off
  the routing grid. The stage now routes only the nets that the markers
  name, port nets aside (32 nets).
* With 460 nets to route, the route ran its eight iterations (65 minutes):
  4,098, 472, 452, 376, 342, 326, 321 and 321 markers, nearly all within
  20 um of the notch's vertical edge, most of them clock nets against the
  rails. The 460 held 354 nets that no list named: the global router had
  watched every swap since the start of the first session, and its
  incremental updates during repair took the wires off the nets of the
  swapped cells, the clock nets of the 124 clock swaps among them. The
  stage now applies its changes to a copy of the database, as its first
  version did for the swaps, and fails if more nets lack wires than it
  listed.


The last run applies the stage's changes to a copy of the database. The
first session then left exactly the 107 nets that it listed without wires:
75 nets of the 38 delay cells and 32 nets that the route's 40 markers name.
The 38 delay cells' output nets, which a router that starts on the
database does not know, got no guides, and the second session stopped at
its check; they are now made again while the router watches, and then have
guides. The second session's route (14 threads, 70 minutes) ran eight
iterations::

    iteration        0     1     2     3     4     5     6     7
    markers       1279   448   420   402   399   399   398   397

and ended at 397 violations (T16's route: 40): 380 metal spacing markers
and 17 shorts, 313 on M2 and 59 on M1, 314 of them against VDD or VSS and
349 naming a clock net. 205 lie within x = 350 to 400 um and y = 480 to
600 um, about the notch's vertical edge and inner corner, where the marker
nets and the ingress's 15 delay cells are, and 192 elsewhere. The clock
nets that they name were not among the 107, so the router's first
iterations, which keep every wired net, flagged clock wires that T16's own
route had left clean.

The cause was found after the run (review row L32). The wires of those
clock nets are the same in T16's routed database and in the ECO's (their
shapes were compared at three markers), and the clock nets carry the
clock tree's non-default rule, double spacing on M1 to M9. The router
tapers a clock net to the default rule where it meets a pin, but the
database keeps no taper: a router session that reads the wires from the
database checks every piece of them at double spacing, so the tapered
ends at the pins came out too close to the rails, and the router can move
neither the rail nor a kept net, which has no guides. Four more nets, the
ones split on a pin, were left without wires: their wires were taken off
after the global router had started, and it gave them no guides; the
final extraction then found no parasitics on them, which is why flat
timing reported four drivers without parasitics.

The first ECO's database is worse to route than the one it started from,
and its final flow reports below miss hold; it is superseded by the
second ECO.

Final flow reports after the first ECO
--------------------------------------

The final stage wrote and extracted the first ECO's filled database and timed
each mode at SS and FF (``make -f flow/top/Makefile final THREADS=14``)::

    final: setup WNS -20.8 ps TNS -35.8 ps at slow, hold WNS -21.2 ps at slow and -11.2 ps at fast, 55154 cells, 5725 hold buffers
    func slow: setup WNS 4.3 ps TNS 0.0 ps, hold WNS -2.2 ps TNS -2.9 ps
    func fast: setup WNS 200.3 ps TNS 0.0 ps, hold WNS 2.0 ps TNS 0.0 ps
    shift slow: setup WNS 5740.5 ps TNS 0.0 ps, hold WNS -19.1 ps TNS -82.1 ps
    shift fast: setup WNS 5851.1 ps TNS 0.0 ps, hold WNS -6.4 ps TNS -19.0 ps
    mbist slow: setup WNS 4.3 ps TNS 0.0 ps, hold WNS -2.2 ps TNS -2.9 ps
    mbist fast: setup WNS 200.3 ps TNS 0.0 ps, hold WNS 2.0 ps TNS 0.0 ps

The first line times the repair constraints, whose port budgets are
tighter than the modes' (worst: ``sm0_wake_warp[5]``, -20.8 ps). In the
modes, setup is met; shift hold misses at ``u_slice_7``'s scan inputs
(``scan_in[1]`` -19.1 ps at SS, ``scan_in[5]`` -6.4 ps at FF), which the
ECO had met at +2 ps on the wires before its route. The mean register
clock arrival is 713.3 ps at SS (T16's clock tree stage: 723 ps) and the
slice clock pins 470.6 to 507.3 ps.

The run used ``TOP_ECO_REROUTE_ROUNDS=0`` on the command line, since each
round repeats the eight iterations (about an hour); the committed default
is 2.

Flat timing after the first ECO
-------------------------------

``make check-flat`` on T16's final netlist and parasitics after the first
ECO, with B9j's slices, ended in FAIL with 14 problems in its six
sessions: setup -53.9 ps at SS in func and mbist
(``u_slice_3/u_slice.u_issue.g_slot[0].addr_q[12]``), hold -7.7 ps at SS
(``u_slice_3/u_slice.return_valid``) and -3.6 ps at FF in every mode, and
in each session four drivers without parasitics (``clkdelay_604/Y``,
``load_slew38997/Y``, ``place22160/Y`` and ``u_slice_0``'s unloaded clock
loads aside), the nets that the first ECO left without wires.

The setup path was read: it runs from the port ``sm3_iss_addr[12]``,
counted 470 ps after the reference register at 814.1 ps, through the top's
input buffer and four of the slice's own hold cells (about 300 ps), to an
issue register clocked at 688.4 ps. The flat view's reference is the
register nearest the mean of every register in the block (757.9 ps at
SS, the slices' 37,704 among them) where the top's own timing takes the
mean of its 7,787 (713.3 ps), so the SM inputs, which pass the top
unregistered, lose about 45 ps more in the flat view (review row L34).
The hold miss at ``return_valid`` was not read.

Second ECO
----------

The second ECO (flow of commit ``b76c254``) sets the kept nets'
non-default rules aside while its router runs, routes the split nets with
the others from fresh guides, makes every net that it routes again while
the global router watches and fails if one lacks guides or if a signal
net is left without wires (review row L32). Its hold step measures the
shift reference against the repair constraints' one in its own session,
22.1 ps earlier at SS and 10.9 ps at FF on T16 (review row L33), and aims
the paths from scan inputs and resets at the hold target plus that
difference; the hold target went from 2 to 4 ps::

    eco: clk reference u_ingress.arrival_tag[19]$_DFF_P_/CLK, in shift u_ingress.entry_next[244]$_DFFE_PP_/CLK, 22.1 ps earlier at slow and 10.9 ps at fast
    eco: after setup swaps: setup WNS 5.0 ps TNS 0.0 ps at slow, hold WNS -38.9 ps at slow and -28.1 ps at fast
    eco: 20 cells swapped to LVT on short hold paths
    eco: 111 clock cells swapped to SLVT
    eco: after clock swaps: setup WNS 3.2 ps TNS 0.0 ps at slow, hold WNS -13.2 ps at slow and -19.8 ps at fast
    eco: 148 delay cells added on short hold paths in 2 rounds
    eco: after hold cells: setup WNS 3.2 ps TNS 0.0 ps at slow, hold WNS 5.4 ps at slow and 4.0 ps at fast, 55264 cells, 5835 hold buffers
    eco: 328 nets to route in detail

The 148 delay cells (138 HB1, 8 HB2, one HB3 and one BUFx2) went to the
ingress (58), the east request merge (44), the return registers beside
the slices (23), the crossbar (9), the north request merge (7) and the
spine's merge, register block and register port (7). With seven
router iterations and no round of routing again (run on the flow of
commit ``b76c254``), the route of the 332 nets (the four split nets
among them) took 18 minutes::

    iteration        0     1     2     3     4     5     6     7
    markers        878   177   112    67    72    52    66    49

Its first two iterations took 6 minutes each over the whole die and each
later one under a minute. Of the 49 markers, 27 are shorts and 22
spacing markers, on M3 (21), M5 and M6 (19), M7, M4 and M2; 37 lie
within x = 340 to 420 um and y = 440 to 580 um, along the notch's
vertical edge, 10 are M3 shorts and spacing markers against the rails at
the grid's stacks near the top edge (y = 602 to 608 um), as in T16's own
route, and 29 name one of two kept clock nets of the ingress,
``clknet_0_u_ingress.g_entry[8].entry_clk`` and
``clknet_2_0_0_u_ingress.g_entry[0].entry_clk``, whose wires the router
could not move. The final flow reports::

    final: setup WNS -1.7 ps TNS -1.7 ps at slow, hold WNS 6.1 ps at slow and -1.8 ps at fast, 55264 cells, 5835 hold buffers
    func slow: setup WNS 5.4 ps TNS 0.0 ps, hold WNS 6.1 ps TNS 0.0 ps
    func fast: setup WNS 192.7 ps TNS 0.0 ps, hold WNS -1.7 ps TNS -1.7 ps
    shift slow: setup WNS 5740.5 ps TNS 0.0 ps, hold WNS 6.1 ps TNS 0.0 ps
    shift fast: setup WNS 5851.1 ps TNS 0.0 ps, hold WNS 4.4 ps TNS 0.0 ps
    mbist slow: setup WNS 5.4 ps TNS 0.0 ps, hold WNS 6.1 ps TNS 0.0 ps
    mbist fast: setup WNS 192.7 ps TNS 0.0 ps, hold WNS -1.7 ps TNS -1.7 ps

Setup is met in every mode, and shift hold at ``u_slice_7``'s scan inputs
now holds +6.1/+4.4 ps. One endpoint misses hold at FF in func and mbist,
``u_ingress.g_entry[12].data[21]`` (SI, -1.7 ps), which the ECO had left
above its target: it is launched from ``g_entry[8]``'s tree, one of the
two clock nets at the markers.

The same ECO was then run with ten iterations and two rounds that route
the nets at the standing markers again (the committed ``eco.mk`` of commit
``ed91a8a``; the first session's figures repeat exactly). Its ninth and
tenth iterations took the route from 49 to 18 markers::

    iteration        0     1     2     3     4     5     6     7     8     9
    markers        878   177   112    67    72    52    66    49    49    18

Round 1 took the wires off the 16 nets at those markers, four kept clock
nets of the ingress among them, made them again for the global router
and called the detailed router a second time in the same session; it
stopped with signal 11 at the start of its second iteration (65 markers
after its first), and nothing was written. The database after the tenth
iteration was then made again with ``TOP_ECO_REROUTE_ROUNDS=0`` on the
command line, which left the first session's result in place (24
minutes); the flow of commit ``462cf44`` drops the rounds and keeps ten
iterations. This is T16's final database. Its 18 markers:

* 9 about ``clknet_0_u_ingress.g_entry[8].entry_clk`` at x = 371 to 379
  um, y = 530 to 561 um, the kept clock net that the router could not
  move: spacing to two signal nets and two other entry clock nets on M5
  and M7, four M6 spacing markers against obstructions at x = 371.6 um,
  and one M7 short with the clock root net ``clk``;
* 6 M3 shorts and spacing markers against VDD or VSS at the grid's
  stacks (x = 203 and 343 to 355 um near y = 606 um, and two along the
  notch's vertical edge), where a signal's M3 crosses the 1 x 6 cut
  VIA23 and VIA34 arrays of a stack from M7 to the M2 rail, as in T16's
  own route;
* 1 M3 short between the spine's clock leaf
  ``clknet_4_5__leaf_u_xbar_final_7.return_clk`` and VSS, one M3 spacing
  marker of ``net37348`` against the entry 0 clock net, and one M2 short
  between ``net20774`` and a delay cell's net at (415.0, 346.0) um.

The final flow reports (``make -f flow/top/Makefile gds THREADS=14
TOP_ECO_REROUTE_ROUNDS=0``)::

    final: setup WNS -1.7 ps TNS -1.7 ps at slow, hold WNS 6.1 ps at slow and -1.8 ps at fast, 55264 cells, 5835 hold buffers
    func slow: setup WNS 5.4 ps TNS 0.0 ps, hold WNS 6.1 ps TNS 0.0 ps
    func fast: setup WNS 192.7 ps TNS 0.0 ps, hold WNS -0.7 ps TNS -0.7 ps
    shift slow: setup WNS 5740.5 ps TNS 0.0 ps, hold WNS 6.1 ps TNS 0.0 ps
    shift fast: setup WNS 5851.1 ps TNS 0.0 ps, hold WNS 4.4 ps TNS 0.0 ps
    mbist slow: setup WNS 5.4 ps TNS 0.0 ps, hold WNS 6.1 ps TNS 0.0 ps
    mbist fast: setup WNS 192.7 ps TNS 0.0 ps, hold WNS -0.7 ps TNS -0.7 ps

Setup is met in every mode at SS, and hold in every mode but one
endpoint at FF in func and mbist, ``u_ingress.g_entry[12].data[21]``
(SI, -0.7 ps), launched from ``g_entry[8]``'s tree. The layout:

.. image:: img/top_routed_t16.png
   :width: 450

(``scripts/gds_picture.py`` on T16's final GDS; the eight slices' GDS
merged in.)

Sign-off of T16's final database
--------------------------------

``signoff run signoff/rlq_top.toml -j 8 --out build/signoff/rlq_top``
(1 h 48 min) on T16's final database after its second ECO::

    SIGNOFF FAIL rlq_top (not signed off): 20 passed; failed: macros, ir, drc, electrical, levels, record; open: routing, lvs, slack, clocks

* macros, drc, electrical and levels failed only on their pending rows,
  under which nothing failed any more; the rows were removed. DRC passes
  (867 of 4,332 windows, as the tool draws them).
* slack: hold -0.7 ps at FF in func, shift and mbist at
  ``u_ingress.g_entry[12].data[21]`` (SI); setup +5.4 ps.
* clocks: port skew 75.7 ps at SS against 47.15 ps on 4 of 407 port
  registers (``u_xbar_final_7.rtn_data[38]``), clock pin slew 78.2 ps at
  TT on 19 pins (``u_ingress.arrival_data[144]``).
* routing and LVS: the 18 router markers; LVS traces 4 shorts at them.
* ir: could not run; the bump file's VDD and VSS sources at (34.58, 567.0)
  and (59.58, 592.0) um lie on no M9 wire of T16's grid. Not looked into.
* record: the figures in ``runs/signoff.csv`` are T8's; the run was not
  recorded with ``--record``.
* mutants passed its bar with two survivors at the top's draw, in
  ``rlq_group_counters`` (``freed_gid == i`` stuck at 1) and
  ``rlq_clock_gate`` (``~rst_n`` stuck at 0); neither has a better test
  yet.

Flat timing on the same database (``scripts/flat_timing.sh --jobs 3``):
FAIL, setup -62.2 ps at SS at ``sm7_iss_mask[27]`` into ``u_slice_7``'s
issue slots (review row L34), hold -7.1 ps at SS and -3.2 ps at FF into
the slices' ``return_valid``, and every net annotated. Scan and memory
BIST on its final netlist pass (N6). Not run: IR total, the hand-off
views and the power ratio on this database.
