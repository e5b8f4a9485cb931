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

The detailed route ran twice and was stopped both times, so T14 has no
routed database. The first start ran beside the east slice's ECO route and
the north slice's sign-off, and the memory watch stopped it at 07:40 with
the machine's memory full. The second reached the end of its first
iteration (29,778 violations after 35 minutes, against T13's 28,604) and
ended with every other job in its second iteration, when the build disk
filled up. The router writes its per-iteration report from the second
iteration on, so no count by place exists for T14.

Not run: the detailed route to its end, fill, the final database,
extraction and sign-off of T14.
