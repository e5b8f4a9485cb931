Slice metal ECO
===============

Runs B5 (north) and B6 (east) left both slices short of setup at the return
buffer's entry clock gates and of hold on the SM issue inputs, and B6 had one
net over the slew limit. The ECO stage before this run swapped threshold
voltages only, because nothing routed changed nets again. It is now three
sessions of its own, each keyed on the one before:

- ``eco.tcl`` extracts the routed slice, delays the clock of each entry gate
  that misses setup by a delay cell, repairs slew on the nets over the limit,
  repairs setup with a 10 ps margin and hold with an 8 ps margin, legalizes
  the new and resized cells with every other cell locked, and routes the
  changed nets globally.
- ``eco_metal.tcl`` routes them in detail with a marker report after every
  iteration, repairs antennas, fills the rows and stops the chain on any
  violation left.
- ``eco_vt.tcl`` extracts the routed result and swaps threshold voltages
  only, to SLVT for setup and back to LVT for hold, so every wire stays.

The hold loop's margin had been read as 0 ps before: the path search takes
its slack bound in ps, while path slacks come in seconds. The slice's
``grt.tcl`` has the same fault, and it is left as it is, since fixing it
reruns the slice's route.

East (B7)
---------

.. image:: img/slice_e7_routed.png
   :width: 360

The repair session took 149 s on four threads: 8 delay cells on entry gate
clock pins, 2 buffers that split net4434, and 1,457 delay cells for hold,
1,521 cells new or resized in all and 3,184 nets to route again. The detailed
route took 98 min on six threads and peaked at 13.3 GB::

    iteration   0     1     2     3   4  5  6
    violations  3856  1051  1023  11  3  3  0

Of the 1,051 markers after iteration 1, 902 were on clock nets, 680 of them
against a supply rail. The tree's nets carry a double-spacing rule, and the
router reads their wires back without the taper at the pins. The first three
iterations leave nets that have wires alone, so those markers waited for the
rip-up in iteration 3. The last three cleared in iteration 6. The swap
session then made 46 threshold-voltage swaps.

=================== ========================== ==========================
Sign-off figure     B6                         B7
=================== ========================== ==========================
Setup, SS           -32.0 ps, 13 endpoints     +5.05 ps
Hold, FF            -27.4 ps, 49 endpoints     +2.58 ps
Hold, TT and SS     -5.0 and +6.8 ps           +10.1 and +14.1 ps
Slew, worst         0.345 ns on 24 pins        0.291 ns, none over 0.32
Routing, DRC, LVS   pass                       pass
=================== ========================== ==========================

The full ``signoff run`` of B7, recorded into ``runs/signoff.csv``, ends in
``SIGNOFF PASS rlq_slice-e`` with 27 checks passed and none open. Its static
drop is 0.44% against the slice's 0.6%, its power 72.2 mW, and its final
utilization 59.2%. The DRC check ran the deck on 40 of the die's 196 windows,
drawn by the tool. The east slice is the first level signed off.

The worst hold path at FF is ``sm_iss_valid`` into ``slot_tagged[0]``. In the
flow 99 endpoints stay under the 8 ps margin at FF, mostly SM inputs into
the issue unit and scan links in the return buffer. Their cells also carry
the inputs' setup paths, so no delay cell fits.

North (B8)
----------

The incremental route of the north slice stopped in its third iteration
with ``[ERROR DRT-1231] Pin u_slice.u_drain.g_skid\[0\].data_q\[229\]$_DFF_P_/SI
does not have access point``, a register whose neighbour got a delay cell on
a net that the ECO had not touched. The north variant therefore routes every
net again from the guides (``SLICE_ECO_ROUTE_ALL`` in ``eco.mk``). A trial of
a shorter schedule with the tree's spacing rule taken off the clock nets
routed clean in 20 min but left setup at -32.5 ps and hold at -10.5 ps, with
clock pin slew of 63.5 ps, because the clock nets came back at normal width.
It was not kept.

The repair session reached +6.7 ps of setup and 8 ps of hold margin at
global-route accuracy (1,361 delay cells, and two drain skid gates delayed
after the first setup repair). The full route from the guides took 114 min on
six threads, 13.0 GB at its peak, and ended clean::

    iteration   0     1     2     3   4  5  6
    violations  9960  1596  1023  30  5  5  0

Extracted after the route, setup came back to -28.9 ps at SS and hold to
-10.8 ps at FF, since every net had new wires and the repair's estimates no
longer held. The swap session made 216 swaps. The full ``signoff run`` of B8,
recorded, gives ``SIGNOFF FAIL`` with 25 checks passed: slack is open
(setup -28.9 ps, 41 endpoints, hold -10.8 ps at FF on ``sm_iss_valid``, 43
endpoints) and the router's own check finds one marker that the ECO's route
did not report, end-of-line keep-out and spacing on M4 between VDD and
net509 at (39.320, 80.205) um. IR drop is 0.49%, clock pin slew 56.2 ps at
TT, port skew 34.9 ps, DRC and LVS pass. B8 is kept over B5 (setup -38.0 ps,
hold -30.9 ps), since it is what the committed flow builds. Its abstract's
obstructions start 0.024 um further in than B5's on some layers, so a top
built on B5's views (T10) does not match it in the top's macro check.

Not run: a second ECO round on B8, and a reroute of net509 alone.

North incremental route
-----------------------

The incremental route of the north repair stopped on a wire that the ECO
never changed. ``net6183`` joins ``hold6194/Y`` to the scan input of
``u_slice.u_drain.g_skid[0].data_q[229]``. The ``SI`` pin of ``SDFHx1`` has
an M2 bar from x = 116.729 to 116.852 um, and B5's route left the wire on it
as two M2 pieces that meet at x = 116.850 um, the right one starting there
without extension. That x is an edge of every router box in the iterations
with offset -5 (gcells of 0.570 um, boxes of seven gcells from gcell 2),
iteration 2 among them. In its first three iterations the router keeps the
wires of the nets that arrive routed, but it still builds each box's nets
from the wires inside the box, and a wire end without extension on a pin
counts as a connection to that pin. The box right of the edge therefore took
the ``SI`` pin, while none of the pin's access points lies in that box (the
preferred one is at 116.757, 81.657 um), and the router stopped::

    [ERROR DRT-1231] Pin u_slice.u_drain.g_skid\[0\].data_q\[229\]$_DFF_P_/SI does not have access point

No cell of the ECO is involved. No cell near the register has moved, the only
new cell within 3 um (``hold_eco_6957702``) is 1.1 um away in the row above,
the ``SI`` net keeps its wire, and the preferred access point that the router
computes for the pin in the repair database is the one stored with B5's
route. East passed because
none of its kept wires is split on a pin at such an edge, and B8's full
reroute passed because it kept no wire. The router leaves these splits
itself: B8's routed database has three nets split on a pin (``net6183`` at the
same point, ``net3360`` and ``net4754``), so a reroute round could stop the
same way.

``eco_metal.tcl`` now lists, before each detailed route (the first route,
every reroute round and every antenna round), the nets whose wire is split on
one of their own pins with one piece ending there without extension, takes
their wires off and routes them globally again. ``SLICE_ECO_ROUTE_ALL`` is
gone from ``eco.mk`` and ``eco.tcl``, so both variants run the same steps.
The repair session was run again on B5's routed and filled database with the
committed scripts (1,575 cells new or resized, 3,832 nets to route), and the
route then found the two nets below::

    eco: net4132 is split on u_slice.u_return_buffer.g_bank\[2\].g_entry\[0\].data_q\[30\]$_DFF_P_/D at M2 (29070, 79263)
    eco: net6183 is split on u_slice.u_drain.g_skid\[0\].data_q\[229\]$_DFF_P_/SI at M2 (116850, 81657)
    eco: wires taken off 2 nets split on a pin

The route on six threads then went past the point where it had stopped
(iteration 2 took 19 min and left 1,114 markers), and the router peaked at
14,071 MB in iteration 1::

    iteration   0     1     2     3   4  5
    violations  6185  1174  1114  23  1  1

The marker left after iteration 5 is a short on M3 between VDD and the gated
clock ``clknet_1_1__leaf_u_slice.u_group_counters.g_group[200].g_used.block_clk``
at (104.127, 59.653) um. The stubborn-tile iteration 6 cleared it in 10 min.
The detailed route took 114 min in all, and antennas needed no repair::

    eco: 0 routing violations after the first route
    eco: 0 routing violations after 0 rerouting and 0 antenna rounds

Its routed database has no net left split on a pin.

The M4 marker of B8 sits between ``net509`` and the VDD stack at x = 39.372 um
that joins the M2 rail at y = 80.190 um to the M5 strap. The stack's
``VIA45_1_2_58_58`` has an M4 enclosure from x = 39.320 to 39.424 um and from
y = 80.178 to 80.202 um. The full reroute gave ``net509`` two M4 runs on
neighbouring tracks (y = 80.220 and 80.268 um) joined through M2, and the
router added two patches to the lower run out to x = 39.321 um, 6 nm above the
enclosure and overlapping it by 1 nm in x. ``check_drc`` on B8's routed
database (``5_4_eco.odb``, before the swaps and the final stage) reports both
markers (end-of-line keep-out and metal spacing), so no later stage added a
shape, while the router's reports after iterations 1 to 6 have no marker
within a micron of the spot. Why the router's own check passed the patch was
not found. B5's wire for ``net509`` (M4 at y = 80.220 um up to x = 39.249 um,
then M4 at y = 80.364 um) gives no marker there, and the ECO does not touch
the net, so the incremental route keeps that wire. No change to ``pdn.tcl`` or
``route.tcl`` follows from it.

=============================== ======================== ========================
Figure                          B8, full reroute         Incremental route
=============================== ======================== ========================
Nets routed from guides         27,894                   3,834
Route time and peak memory      114 min, 12,964 MB       114 min, 14,071 MB
Markers, iterations 0 to 6      9960 1596 1023 30 5 5 0  6185 1174 1114 23 1 1 0
``check_drc`` at the M4 spot    2 markers                none
Routed setup, slow              -29.4 ps                 -30.7 ps
Routed hold, fast               -14.8 ps                 -16.6 ps
Threshold swaps                 216                      195
Final setup, slow               -28.9 ps, TNS -428 ps    -30.8 ps, TNS -671 ps
Final hold, fast                -5.1 ps                  -4.5 ps
=============================== ======================== ========================

The timing rows come from the flow's own reports (``eco_vt.tcl`` and
``finish.tcl`` with the repair constraints), not from the sign-off. The
incremental route gives the repaired slack back just as the full reroute did.
Extracted, the group counters' loop misses setup
(``g_group[84].g_used.count_q[2]`` at -30.8 ps, then ``g_group[16]``,
``[12]``, ``[80]`` and ``[89]``), against the repair's +6.7 ps at
global-route accuracy. The loss therefore lies between the repair's estimates
and the routed wires, and the full reroute was not its cause. The repair
session used the committed ``repair.sdc``, which now gives the macro clock
pins the clock's setup uncertainty, so its figures differ slightly from B8's
(770 against 768 nets into setup misses, 1,575 against 1,574 cells).

Not run: the sign-off of the incremental route, its GDS and views, and the
east slice with the new step. The split check covers the pins of cells only,
not the slice's own pins. A ``check_drc`` over the whole die after the route was
tried as a guard against markers that the router does not report, but in one
session it passed 16 GB, and in 34 um tiles it reports markers that neither
the route nor the sign-off finds, so it was not added.
