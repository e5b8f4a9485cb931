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
