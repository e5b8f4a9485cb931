Slices with the gated counters
==============================

Run B9 takes both slice variants again from synthesis, with the RTL and flow
changes that the first full sign-off called for:

- the group counters gated in two levels, a gate per warp above the
  per-group gates (review row L10);
- the macros' clock buffers hung only on clock gates of the ungated tree,
  since the nearest gate can now be a group gate below a warp gate;
- the hold loop at global route searching with its 5 ps margin in
  picoseconds (row L12);
- the repair constraints giving the macros' clock pins the clock's 28 ps of
  setup uncertainty beside their 16 ps of hold (row L13).

Both variants synthesize to 21,755 cells (21,158 before the gating) and
place on a 135.401 um square, 18,333 um2 at 54% starting utilization, within
the outline goal of 18,000 to 18,450 um2. B7 and B8 were 134.991 um square,
so the top must be built again on B9's views.

===================================== ============================= =================== ============
Stage                                 Setup WNS / TNS at SS         Hold SS / FF        Hold buffers
===================================== ============================= =================== ============
north, clock tree, repaired           -16.3 ps / -0.04 ns           +9.7 / -24.8 ps     2,310
north, global route, repaired         -18.1 ps / -0.14 ns           +11.8 / -3.8 ps     2,636
east, clock tree, repaired            -6.0 ps / -0.06 ns            +6.3 / -19.2 ps     2,191
east, global route, repaired          -33.7 ps / -2.06 ns           +6.2 / -18.1 ps     2,546
===================================== ============================= =================== ============

The global route stage took 15 minutes (north) and 19 minutes (east), against
70 minutes for B5. Its hold loop now works to the 5 ps margin and added 354
and 420 delay cells. The clock tree stage reports::

    cts: 92 gates on the ungated tree for the macro clock buffers

The north variant's detailed route ended clean after eight iterations, on six
threads beside the top's route, in 2 h 19 min with a peak of 13.5 GB::

    violations by iteration   10760  1573  1259  69  15  9  9  0
    route: 0 routing violations after 0 antenna rounds
    [INFO ANT-0002] Found 0 net violations.

On the extracted route the north slice starts its ECO at setup -26.8 ps and
hold -9.1 ps at FF. The repair session then reports::

    eco: before repair: setup WNS -26.8 ps TNS -997.4 ps at slow, hold WNS 12.5 ps at slow and -9.1 ps at fast
    eco: after the second setup repair: setup WNS 1.7 ps TNS 0.0 ps at slow
    eco: after hold repair: setup WNS 1.7 ps TNS 0.0 ps at slow, hold WNS 8.4 ps at slow and 5.5 ps at fast, 3563 hold buffers
    eco: 2887 nets to route in detail, each with guides
    eco: wires taken off 1 nets split on a pin

Setup ends 8.3 ps short of the repair's 10 ps margin, which the routed
wires of B8 took back and more.

The east variant's detailed route was stopped in its first iteration to keep
memory for the top's route (T11) and has not been run again. Neither variant
has been through the ECO, sign-off or views yet, so B9 has no sign-off
figures, and the top is not yet built on it.

East detailed route
-------------------

The east variant's detailed route ran again from its global route and ended
clean after eight iterations, on six threads beside the north ECO and the
top's trial, in 2 h 44 min with a peak of 15.1 GB::

    violations by iteration   11511  1793  1439  73  6  5  5  0
    route: 0 routing violations after 0 antenna rounds
    [INFO ANT-0002] Found 0 net violations.

North ECO, first pass
---------------------

The incremental route of the 2,887 changed nets ended clean in 106 minutes
(``eco: 0 routing violations after the first route``). The threshold swaps
then read the ECO's own extraction::

    eco: routed: setup WNS 1.7 ps TNS 0.0 ps at slow, hold WNS 5.6 ps at slow and -19.6 ps at fast
    eco: after setup swaps: setup WNS 5.4 ps TNS 0.0 ps at slow
    eco:   -19.6 ps at u_slice.u_issue.sm_iss_ready$_SDFF_PN0_/D
    eco:   -13.0 ps at u_slice.u_issue.g_slot[1].addr_q[41]$_DFF_P_/D

Setup held this time, but FF hold on the SM issue inputs went from +5.5 to
-19.6 ps. The wires are not the cause. Timed on the routed database with the
constraints read before the parasitics, as the repair had read them, hold
is -10.8 ps, and read after them -19.6 ps. The port budgets count from the
clock arrival of a reference register (``at_mean_arrival``), which the repair
picked on a netlist without parasitics, 175.9 ps at FF against 153.6 ps on
the extracted wires. The repair therefore met hold against input delays
about 20 ps too late. It now reads the constraints again after the
extraction, as the threshold swaps already did (review row L19). Read just
before hold repair instead, the reference moves by 2.7 ps more, on the safe
side.

Why B8 lost its setup slack
---------------------------

B8's north repair had reported +6.7 ps and routed to -30.8 ps, B9's reported
+1.7 and routed to +0.2 ps. Sessions on copies of both databases, timing
each view with the same constraints, put the whole loss in the nets that
repair changes and times from the platform's placement estimate. The nets
that keep their wires extract alike before and after the ECO route (ratio
1.00), and the clock arrivals move by under 1 ps. Over the 20 worst routed
paths the wire delay grows by 25.3 ps (B8) and 35.3 ps (B9) from the repair's
view. B9 came through because its worst paths after the route (the ``rst_n``
fanout and ``slot_tagged[0]`` into the warp gates) had 16 to 83 ps in the
repair's view, while B8's were the counter loop, already repaired down to
about +19 ps.

Routed against estimated, over B9's 2,472 changed signal nets:

========== ===== ================= ===================== ====================
Loads      Nets  Capacitance ratio Wire delay ratio, sum Per net p50 and p90
========== ===== ================= ===================== ====================
1          1,306 0.96              1.14                  1.25, 1.55
2 to 3     875   0.99              1.01                  1.40, 2.19
4 to 7     189   1.11              1.19                  1.57, 2.31
8 to 15    52    1.12              1.44                  1.65, 2.67
16 or more 50    1.13              1.80                  1.78, 2.99
========== ===== ================= ===================== ====================

The worst single net is ``net7689``, a new wire buffer's net on ``rst_n``
with 76 loads, estimated at 27.7 ps and routed at 78.9 ps. For nets of 16 or
more loads that kept their pins, the wire before the ECO predicts the
rerouted one within 1.2 ps (median), the estimate within 8.1 ps.

Two changes to the repair were tried on copies of B9's fill database,
without a route: estimates at 1.5 times the signal wire's resistance and 1.1
times its capacitance, and the same with the extracted wires annotated again
on every net whose pins are unchanged, with a forecast of the routed slack
after legalization. On the B8 database the second view forecast -35.6 ps
against -33.2 ps routed (mean error +3.5 ps per endpoint, p90 +10.2 ps).
On B9 neither beat the committed repair's forecast (-4.2 against -0.7 ps),
and both add work (3,464 and 4,177 nets to route against 2,887), so neither
is committed. Neither was routed.

North ECO, second pass
----------------------

The north ECO ran again from the same fill database with the constraints read
after the extraction. The repair now sees the SM input misses and meets the
10 ps setup margin::

    eco: after setup repair: setup WNS 10.0 ps TNS 0.0 ps at slow
    eco: after hold repair: setup WNS 10.0 ps TNS 0.0 ps at slow, hold WNS 10.2 ps at slow and -2.5 ps at fast, 3637 hold buffers
    eco:   -2.5 ps at u_slice.u_issue.sm_iss_ready$_SDFF_PN0_/D
    eco: 2197 nets to route in detail, each with guides

The incremental route ended clean in 97 minutes. On its extraction setup
lost 23.3 ps, the estimate bias described above, and the threshold swaps
took it back::

    eco: routed: setup WNS -13.3 ps TNS -50.3 ps at slow, hold WNS 6.9 ps at slow and 0.7 ps at fast
    eco: after setup swaps: setup WNS 5.0 ps TNS 0.0 ps at slow
    func slow: setup WNS 5.0 ps TNS 0.0 ps, hold WNS 6.9 ps TNS 0.0 ps
    func fast: setup WNS 189.4 ps TNS 0.0 ps, hold WNS 0.7 ps TNS 0.0 ps
    shift slow: setup WNS 9062.3 ps TNS 0.0 ps, hold WNS 24.6 ps TNS 0.0 ps

================================ ================== ==================
North ECO                        First pass         Second pass
================================ ================== ==================
Repair, setup and FF hold        +1.7, +5.5 ps      +10.0, -2.5 ps
Nets routed in detail            2,887              2,197
Routed, setup and FF hold        +1.7, -19.6 ps     -13.3, +0.7 ps
After the swaps, setup           +5.4 ps            +5.0 ps
================================ ================== ==================

North sign-off
--------------

``signoff run signoff/rlq_slice.toml -D variant=n --record`` on the second
pass's final database gives 25 checks passed. Setup and hold are met in
every mode and corner (+5.3 ps setup, +2.3 ps hold), and routing is clean,
so the two pending rows of B8 fail as rows with nothing under them. The one
real miss is the VDD drop::

    FAIL  slack        fail pending/*: nothing fails under the pending row rlq_slice-n:slack: remove the row
    FAIL  routing      fail pending/*: nothing fails under the pending row rlq_slice-n:routing: remove the row
    FAIL  ir           fail drop/VDD: 0.71071 % (at most 0.6), 4.97 mV at clkbuf_0_clk (67.662, 48.87)
    SIGNOFF FAIL rlq_slice-n (not signed off): 25 passed; failed: routing, ir, slack

.. image:: img/slice_n_b9_ir_vdd.png
   :width: 360
   :alt: VDD drop of B9 north, worst 0.711% at the root clock buffer

.. image:: img/slice_n_b9_ir_vss.png
   :width: 360
   :alt: VSS drop of B9 north, worst 0.592% at a macro clock buffer

The drop is confined to the rows below the register-file pair, where the
tree placed its root buffer (``clkbuf_0_clk``, BUFx12f, at x 67.2 to 68.1 um
and y 48.60 to 48.87 um) under the gap between the two macros and 10 nm
below the 2 um halo of their power grid. Elsewhere the drop stays under
0.2%. B8 drew the same power (72.1 against 72.2 mW) and dropped 0.494%, so
the cause is the buffer's place, not the load. The fix must keep the root
buffer and the other large clock buffers out of the rows at the register
files' halo, or give those rows stacks of their own, and both need the
slice built again from its clock tree or its grid. The VSS drop of 0.592%,
at a macro clock buffer beside a buffer macro, is within the limit by
0.008%.

A trial on a copy of the final database moved ``clkbuf_0_clk`` 4.32 um down,
out of those rows, without routing it again, and ran the sign-off's IR check
alone on it::

    drop/VDD 0.51743 % (at most 0.6), 3.62 mV at clkbuf_1_1__f_clk (79.164, 76.41)
    drop/VSS 0.59186 % (at most 0.6), 4.14 mV at clkbuf_macro_u_slice_u_return_buffer_u_buffer_ram_4_u_macro_clk (17.658, 90.18)

The next worst VDD point is again a clock buffer 2.6 um beside the pair. An
ECO step that moves every placed clock buffer within 6 um of a register file
out of that band was tried on the repair step alone. It moves 95 buffers
(85 BUFx12f, 10 BUFx8) by up to 4 um, since the tree's trunk passes the pair,
and its timing was not yet right: the repair kept timing the moved buffers'
nets on their old extracted wires, and estimating those nets one by one
stopped the session (segmentation fault). Neither is committed, and the slice
has not been routed with a moved buffer.

East ECO
--------

The east ECO started from its clean route with the constraints read after
the extraction. Its extracted route misses setup by more than the north's,
and the repair, with eight return-buffer entry gates and thirteen warp and
drain gates clocked later, reaches the margin's side of zero::

    eco: before repair: setup WNS -75.3 ps TNS -4410.6 ps at slow, hold WNS -4.0 ps at slow and -44.9 ps at fast
    eco: after setup repair: setup WNS -37.9 ps TNS -272.7 ps at slow
    eco: after hold repair: setup WNS 1.9 ps TNS 0.0 ps at slow, hold WNS 10.3 ps at slow and 5.0 ps at fast, 3941 hold buffers
    eco: 3743 nets to route in detail, each with guides

Its incremental route had 10 violations left after iterations 4 and 5
(6,719, 1,663, 1,441, 48, 10, 10) and was in its sixth iteration when this
record was written. The east slice's threshold swaps, sign-off and views
have not run on B9.
