Top trial with the notch corner guard
=====================================

Run T14 builds the top with the flow of commit ``f5c7539`` on B9g's final
views of both slices (north and east as signed off or recorded in B9g). It
is the first top with the corner guard (``flow/top/corner.tcl``, review row
L24): every legalization after global placement pads the cells within 8 um
of the notch's inner corner by 12 sites a side, and hard placement
blockages between the taps keep the rows within 4 um above the corner free.
T14 is a trial: the slices' views changed again after it (B9h, B9i), so the
top must be built once more on their final views.

Corner rows
-----------

The share of row area taken by cells near the notch's inner corner, from
``scripts/corner_rows.tcl`` on each stage's database (above: the rows over
the corner, 2 x R wide and R high; beside: the rows right of the notch's
vertical edge, R wide and R high)::

    run   stage            within 3 um above/beside   within 6 um above/beside
    T10   global route     59% / 31%                  56% / 35%
    T11   global route     35% / 34%                  37% / 22%
    T13   placement        44% / 46%                  42% / 29%
    T13   global route     60% / 63%                  51% / 34%
    T14   placement         0% / 24%                  15% / 25%
    T14   clock tree        0% / 30%                  18% / 27%
    T14   global route      0% / 28%                  18% / 27%

T11's route left 20 violations at the corner, and T10's and T13's 370 and
322 (see their records). T14 keeps the rows above the corner thinner than
T11 at every stage, and the rows beside it at about T11's level. T13's
partial blockages held the corner during global placement alone. The guard
applied on its own to T13's global-route database gives 26% above and 35%
beside within 6 um.

The pictures show a 40 um window
about the corner at global route (``scripts/layout_picture.py`` with a
window), T13 left and T14 right; the empty lower left quarter is the
notch, and the colours are the top's units (ingress orange, crossbar red, final
crossbar stage purple, request merge blue, other cells grey):

.. image:: img/top_corner_t13_grt.png
   :width: 45%

.. image:: img/top_corner_t14_grt.png
   :width: 45%

Timing
------

The placement left 18 and then 39 failing setup endpoints, all in the E2
registers (T13: 198 and 160). From the flow's stage reports::

    cts: after repair: setup WNS -0.1 ps TNS -0.1 ps at slow, hold WNS 1.6 ps at slow and -0.6 ps at fast, 52141 cells, 5450 hold buffers
    grt: final: setup WNS -4.6 ps TNS -9.4 ps at slow, hold WNS 7.8 ps at slow and 4.8 ps at fast, 53846 cells, 5493 hold buffers

=============================== ============================ ================= ========
Stage                           Setup WNS / TNS at SS        Hold SS / FF      Overflow
=============================== ============================ ================= ========
T13, clock tree, repaired       -45.0 ps / -1.04 ns          +1.3 / -3.5 ps
T14, clock tree, repaired       -0.1 ps / -0.0001 ns         +1.6 / -0.6 ps
T13, global route, repaired     -1.3 ps / -0.003 ns          +6.2 / +4.9 ps    0
T14, global route, repaired     -4.6 ps / -0.009 ns          +7.8 / +4.8 ps    0
=============================== ============================ ================= ========

Global route ends without overflow (12.85% of the resources used). The two
runs differ in their east views as well as in the guard (T13 read the east
slice before its ECO), so the clock tree stage's gain is not the guard's
alone.

Detailed route
--------------

The detailed route ran twice before and was stopped both times (the
memory watch beside the slice routes, then a full build disk). The third
start, on 8 threads beside the east slice's ECO route, resumed from the
global-route database and ran its ten iterations to the end in 4 h 23 min
(30.3 GB at its peak), then filled the rows. The router's marker report
after each iteration, counted by place (markers by their box centres; the
box is the 50 um square from x = 350 to 400 um and y = 550 to 600 um,
which holds the corner)::

    iteration           0     1     2    3    4    5    6    7    8    9   10
    violations     29,778 5,486 4,494  823  446  318  179  160  148  111  100
    within 6 um of
      the corner        -   196    84   25   21    6    2    2    2    1    0
    in the box          - 1,993 1,493  449  365  270  139  137  127   93   85

The guard cleared the corner itself: after the tenth iteration no marker
lies within 6 um of it (T13: 322 of 348 after eight). The hot spot moved
5 to 15 um west, into the rows along the notch's top edge: after the
sixth iteration, 139 of the 179 markers lay between x = 355 and 370 um and
y = 560 and 570 um, on M2 to M4 (end-of-line keep-out, spacing and shorts
between signal nets; 15 name a rail), and after the tenth, 85 of the 100
lay between x = 350 and 372 um and y = 555 and 575 um (M4 end-of-line
keep-out 24, M3 shorts 18, M3 spacing 15, M4 spacing 14, V3 and V4 cut
spacing 10). The other 15 lie outside the box, at most 4 in any other
50 um square.

Cause of the band
-----------------

The row area taken in 5 um windows along the notch's top edge at global
route, in percent with the signal pins in each window (a measurement on
T14's global-route database)::

    y above the edge   x = corner -30 um ... corner -10 um     elsewhere
    0 to 5 um          95%/447  94%/446  91%/422  97%/364      55 to 70%
    5 to 10 um         60%/466  58%/401  69%/503  93%/592

The 52 um by 5 um band west of the guard's reach holds 117 input buffers,
250 flip-flops (mostly the ingress's ``arrival_data`` capture registers),
56 clock buffers and 625 hold cells (HB4xp67). 529 of the hold cells sit
on paths from the ``link_rtn_data`` ports, 12 on ``link_rtn_tag`` and 84
on paths launched by registers; 303
port pins lie on the edge within 80 um of the corner. The ports' input
delay is 0 ps at a reference register near the mean clock arrival, with no
reconvergence credit between that register and the capture register, so
the constraints' 5% early and late derates on a tree of about 680 ps at SS
alone ask for about 68 ps of data delay. At global route the capture
register of ``link_rtn_data[200]`` is clocked at 728.8 ps (late) against
the reference's 628.3 ps (early) at SS, and the repair put two HB4xp67 on
most inputs (+62.7 ps of hold left at SS and +30.3 ps at FF)::

    628.3 ^ input external delay (reference u_ingress.g_entry[5].data[89], early)
    686.3 ^ hold30185/Y (HB4xp67_ASAP7_75t_L)
    714.7 ^ input114/Y (BUFx2_ASAP7_75t_L)
    785.5 ^ hold30186/Y (HB4xp67_ASAP7_75t_L)
    728.8   u_ingress.arrival_data[200]$_DFF_P_/CLK (late)
    62.7    slack (MET)

The registers themselves are clocked within 658 to 713 ps at SS around a
mean of 679 ps (``arrival_data`` 673 to 687 ps), so the padding comes from
the derates on the tree's length, not from skew.

.. image:: img/top_notch_band_t14_grt.png
   :width: 70%

The picture shows a 90 um by 60 um window about the corner at global route
(``scripts/layout_picture.py``), with hold cells in black, the ingress in
orange, the crossbar in red and the other units as in the pictures above;
the notch is the empty lower left, and the band is the dense strip along its
top edge.

Fix taken into the flow, and the one left
-----------------------------------------

The corner guard now also pads every movable cell in the band along the
notch's top edge (70 um west of the corner, 6 um high) by two sites a side
at every legalization (commit ``57266b8``). Applied to T14's global-route
database, the legalizer moved no cell more than 11.1 um (0.1 um on
average) and took the band's rows from 91 to 98% to 72 to 79%, while the
rows 5 to 15 um above the edge rose from 58 to 93% to 63 to 85%, with at
most 566 pins in a window (before: 592). This spreads the band, and does
not take its cells away. The top built with it on B9j's views (build
``rlq_top``, flow of commit ``2377f54``) holds, after its clock tree stage
and hold repair, the rows within 5 um of the edge west of the corner at 64
to 67% and those 5 to 10 um above it at 54 to 62%, with at most 422 pins in
a 5 um window (T14 at the same stage: 92 to 97% and 58 to 92%, 590 pins).
Its clock tree stage ends at -28.7 ps of setup and +1.5/+2.0 ps of hold
with 5,395 hold cells (T14: -0.1 ps, 5,450). Its global route was stopped
unfinished; no route has yet been run with the padding.

The cells themselves come from hold padding that the derates demand on
every link input. Clocking the link capture registers earlier than the
mean, within the port skew limit, would take about as much off each input's
hold padding (their setup slack at SS is +135 to +195 ps); that is not yet
in the flow.

After extraction
----------------

The final stage wrote T14's database and parasitics after the route and
timed each mode (``make final`` of the trial's flow)::

    func slow: setup WNS -104.1 ps TNS -9774.9 ps, hold WNS -13.3 ps TNS -170.5 ps
    func fast: setup WNS 175.6 ps TNS 0.0 ps, hold WNS -45.1 ps TNS -4847.0 ps
    shift slow: setup WNS 5783.7 ps TNS 0.0 ps, hold WNS -81.0 ps TNS -194.6 ps
    shift fast: setup WNS 5874.5 ps TNS 0.0 ps, hold WNS -48.9 ps TNS -3786.9 ps

Global route had read -4.6 ps of setup and +4.8 ps of FF hold. Two causes,
from the worst paths on the extracted database:

* Setup: the worst endpoints are ``u_xbar_final_4``'s return registers, fed
  from ``u_crossbar.stay_select`` at the junction through 14 repeaters
  across the die (956 ps of data path in a 943 ps cycle). Their capture
  clock comes 58 ps before the launch's (636.6 against 695.3 ps at SS). This
  is the path class that T11 lost at extraction too.
* Hold: the FF misses are at the inputs of ``u_slice_4``, whose clock feed
  (6 buffers over 505 um, segments of 42 to 67 ps each at FF) brings the
  clock to its pin at 339.9 ps at FF, against 273.6 ps at the clock tree
  stage. The feed's long segments are wire-dominated, and the tree stage's
  wire estimate puts them 66 ps early; the top's own registers clock at
  380 to 449 ps at FF.

Not run: the sign-off of T14.

Global-route estimate against extraction
----------------------------------------

T14's extraction was compared with the estimates that the flow repairs
against, net by net and endpoint by endpoint. The global route was run
again on T14's global-route database with the flow's settings, and every
register data pin and slice input was timed on its estimate and on the
extracted parasitics (slack over both corners, repair constraints).

Signal wires. A least-squares fit of extracted capacitance and resistance
against routed length per layer, over the 6,946 two-pin signal nets longer
than 20 um, gives (resistance in kohm/um, with the path's vias; capacitance
in fF/um, 71% of it coupling on nets above 10 fF)::

    layer   platform R   fitted R   platform C   fitted C
    M2      0.0462       0.0327     0.185        0.149
    M3      0.0363       0.0345     0.154        0.120
    M4      0.0203       0.0245     0.189        0.194
    M5      0.0193       0.0236     0.172        0.207
    M6      0.0119       0.0193     0.176        0.227
    M7      0.0125       0.0155     0.147        0.210

The long spine nets run on M5 to M7, where the platform's values fall short
most. On the worst path (``u_crossbar.stay_select[0]`` to
``u_xbar_final_4.rtn_data[9]``) the data arrived 131 ps later after
extraction than at global route. A 77 um net, mostly on M7, went from
17.2 to 26.3 fF, and the stage it drives from 38.8 to 60.4 ps.

Endpoints within 50 ps of a setup miss after extraction (928 of them),
error = extracted slack - estimated slack::

                                   platform values   M5 to M7 fitted
    estimated WNS                  -34.2 ps          -92.4 ps
    error, 1st percentile          -95.4 ps          -33.6 ps
    error, 5th percentile          -71.9 ps          -25.0 ps
    error, median                  -17.1 ps          +13.8 ps
    error, 95th percentile         +27.0 ps          +37.1 ps
    extracted misses (289) read
      above 0 ps                   190               33
      above +20 ps                 100               4

Fitting M2 to M4 as well, or taking the clock wires onto the fitted M5,
made the estimate worse (1st percentile -74.5 and -49.4 ps). The flow now
estimates signal wires with the fitted M5 to M7 values from the clock tree
stage on (``flow/top/load.tcl``), and global route repairs setup to a
20 ps margin.

Clock feeds. The clock nets are estimated from placement on M5. The
extracted clock arrival at each slice's ``clk`` pin against that estimate,
in ps at slow and fast::

    slice        u_slice_0  _1     _2    _3    _4     _5    _6     _7
    slow         +22.3      +12.3  -1.7  +1.1  +48.8  +3.5  +22.5  -1.8
    fast         +21.2      +10.9   0.0  +2.5  +45.5  +2.9  +13.0  -1.0

Along ``u_slice_4``'s feed the error grows by 15 to 19 ps per 120 um
segment from its second segment on. The feed's M5 segment of 104 um
extracted at 27.8 fF and 3.2 kohm against an estimate of about 21 fF and
2.4 kohm, and its wire delay, which grows with the square of the length,
took a third of each segment. Of the 247 hold misses after extraction, 199
were at the inputs of ``u_slice_4`` and ``u_slice_6``, behind the two
latest feeds, 18 at the inputs of other slices and 30 at scan inputs of top
registers, and every one had read above 0 ps at global route with either
set of values.
The feeds now have a buffer every 60 um (``flow/top/cts.tcl``).

Spine registers. The return registers beside each slice
(``u_xbar_final_N``) hold most of the setup misses (138 of 289 at
``u_xbar_final_4``), and their setup slack into the slice is above 480 ps
at every slice. Their gated branches are now clocked 80 ps later than the
rest at SS, which also adds to the hold slack of the slice inputs that
they drive.

Threshold swaps on the routed database
--------------------------------------

The top's new ECO stage (``flow/top/eco.tcl``, settings in
``flow/top/eco.mk``) was run once on T14's routed and filled database with
the flow of commit ``a6cfbd7``, whose repair constraints also time both
resets as shift mode does (review row L29). It extracts the
route, swaps data path cells to SLVT on setup misses, swaps SLVT cells on
short hold paths back to LVT where setup allows, and then swaps LVT clock
cells to SLVT on the launch branch of each setup miss and the capture branch
of each hold miss, keeping a clock swap only where the endpoint gains and no
other check gets worse. It took 22 minutes on three threads::

    eco: routed: setup WNS -104.1 ps TNS -9774.9 ps at slow, hold WNS -68.0 ps at slow and -45.1 ps at fast
    eco: after setup swaps: setup WNS -89.5 ps TNS -1177.5 ps at slow, hold WNS -68.0 ps at slow and -45.1 ps at fast
    eco: 0 cells swapped to LVT on short hold paths
    eco: 125 clock cells swapped to SLVT
    eco: after clock swaps: setup WNS -76.2 ps TNS -892.7 ps at slow, hold WNS -58.0 ps at slow and -36.5 ps at fast
    eco: 47 endpoints under zero setup left
    eco: 15 endpoints under zero hold left
    eco: 2148 cells swapped in the routed database

Along ``u_slice_4``'s feed, nine swaps took ``rtn_valid`` from -45.1 to
-25.7 ps at FF, 1.2 to 3.6 ps each; the tenth, at the feed's first buffer,
was undone because it cost setup elsewhere. On the launch side, two swaps
on the branch of ``u_crossbar.stay_select[0]`` took the worst setup path from
-89.5 to -76.2 ps. The stage thus mends residues of 10 to 20 ps; it cannot
mend T14's misses, whose causes are now in the flow ahead of the route. The
-58.0 ps at ``u_core_sync.stage1`` is the core reset's hold, timed here for
the first time and never repaired in T14. The swaps raise T14's SLVT share
from 6.5% to about 10.5% of its cells.
