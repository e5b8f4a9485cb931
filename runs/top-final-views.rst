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

Not run: T15's fill, extraction and sign-off; T16's swap stage to its end,
its final database and its sign-off.
