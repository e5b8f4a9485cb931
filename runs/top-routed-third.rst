Top with the notch corner thinned out
=====================================

Run T11 took the top again from synthesis on the routed slice views of B8
(north) and B7 (east), with these changes:

- each slice's drop pulses registered in the spine beside it (review row
  L16), and each slice's reset register placed with its spine registers;
- no M7 pair over the west end of the east spine's rows, which stood over
  the notch's inner corner, since the strap pitch already puts a pair 3.7 um
  from that end;
- partial placement blockages of 30% within 6 um of the corner during
  global placement, taken off again before legalization, which counts the
  taps and end caps inside them as misplaced (the first attempt stopped on
  DPL-0033).

T11 used the clock tree script of T10. The late-register feeds of row L17
were written while it ran and are not in it.

Placement and global route
--------------------------

.. image:: img/top_routed_t11.png
   :width: 420
   :alt: The top of run T11 after routing, cells coloured by unit


Within 6 um of the corner, global placement left 24% of the rows taken above
it and 14% beside it. T10 had 44% and 22% within 5 um. The top synthesizes to
35,291 cells.

================================ =============================== ================ ============
Stage                            Setup WNS / TNS at SS           Hold SS / FF     Hold buffers
================================ =============================== ================ ============
T10, clock tree, repaired        -134.2 ps / -42.1 ns            -5.2 / +1.9 ps   6,079
T10, global route, repaired      -42.9 ps / -0.42 ns             +5.1 / +3.9 ps   6,435
T11, clock tree, repaired        -44.1 ps / -4.15 ns             -5.2 / +2.2 ps   6,123
T11, global route, repaired      -23.2 ps / -0.08 ns             -1.5 / -1.7 ps   6,772
================================ =============================== ================ ============

Global route used 14.1% of the capacity with no overflow (M7 33.9%, M6
24.0%). The worst setup paths are the SM inputs of ``u_slice_4`` from the
east edge's port buffers (``sm_drn_ready`` -23.2 ps, ``sm_iss_valid``
-10.2 ps) and the E2 register ``u_xbar_final_0.rtn_data[112]`` (-16.2 ps).
The slices' reset registers still launch late (``u_reset_ctrl.slice_rst_n[1]``
at 981 ps against a mean of 750 ps at SS), as the tree of T10 leaves them.

Detailed route
--------------

The router ran with ten threads for 2 h 23 min, beside the north slice's
route. Violations after each iteration, and those within 6 um of the corner,
against T10::

    T11   33852  4514  3496  665  331  233  199  180  177  172  157
    T11 corner          153   111   34   22   22   22   22   22   20   20
    T10   39847  6148  5382  1452  937  719  627 (stopped)
    T10 corner          848   754  510  431  383  370

The corner went from 370 violations to 20, so the pair's stacks were the
larger part of the cause. Of the 157 left, 114 lie along the north edge at
y = 755.4 um, 108 of them between an SM port wire and VSS, 103 on M5::

    Short  net:VSS net:sm1_drn_data[90]   M5 at y 755.433
    Short  net:VSS net:sm2_drn_data[15]   M3 at y 755.443
    by type  Metal Spacing 90  Lef58SpacingEndOfLine 29  Short 26  Lef58EolKeepOut 10

The SM port pins stand on M5 at the north edge, and the last row's VSS rail
carries the M2 to M7 stacks of every M7 strap there, whose M5 pads sit in
the pins' access. T8 had its violations elsewhere and did not show this,
since its pins and straps met the edge at other places.

IR drop as routed
-----------------

The sign-off's IR check alone (``signoff run --only ir``, with a copy of the
top's configuration that names T11's database and the views of B8 and B7)
gives the first drop of a routed top on the committed grid::

    drop/VSS pass 1.3707 % (at most 1.8), 9.59 mV at u_slice_4 (487.809, 70.713)
    drop/VDD pass 1.39 % (at most 1.8), 9.73 mV at u_slice_2 (348.705, 680.217)

G5 had estimated VDD 0.93% and VSS 1.37% on T8's database. The worst points
are the slices' feed points, where each slice draws its own run's power.
With the slices' own drops of B8 and B7, ``scripts/ir_total.py`` gives the
flat top::

    ir-total: VDD top 1.390% + rlq_slice-n 0.494% = 1.884% at the virus power, 2.356% at 1.25 times
    ir-total: VSS top 1.371% + rlq_slice-e 0.435% = 1.806% at the virus power, 2.258% at 1.25 times
    ir-total: PASS both rails within 3.0%

.. image:: img/top_t11_ir_vdd.png
   :width: 360
   :alt: VDD drop of T11, worst 1.390% at u_slice_2

.. image:: img/top_t11_ir_vss.png
   :width: 360
   :alt: VSS drop of T11, worst 1.371% at u_slice_4

What is open
------------

T11 was built on B7 and B8, which B9 replaces, so it is a trial of the
placement and grid changes, not a candidate for sign-off.

Final timing
------------

The final stage's reports with the extracted route, in every mode::

    func slow: setup WNS -137.0 ps TNS -21961.8 ps, hold WNS -10.7 ps TNS -20.8 ps
    func fast: setup WNS 124.1 ps TNS 0.0 ps, hold WNS -22.7 ps TNS -145.7 ps
    func slow: register clock arrival 641.2 to 916.6 ps, mean 743.5 ps
    shift slow: setup WNS 5758.3 ps TNS 0.0 ps, hold WNS -43.5 ps TNS -118.5 ps

Setup fell from -23.2 ps at global route to -137.0 ps. The worst path runs
from ``u_crossbar.stay_select[35]`` at the junction to the E2 register
``u_xbar_final_4.rtn_data[82]`` beside the farthest east slice. It launches
at 849.6 ps, 106 ps after the mean, from one of the late leaves that row L17
describes, passes a hold cell of 66 ps (``hold34848``, HB4xp67) and ends on
186 ps of wire into the last gate. The next paths, into the north arm's merge
register ``u_req_merge_north.arm_data``, are of the same kind. The shift
hold of -632 ps in T8 is down to -43.5 ps.

The next top run needs B9's views, the clock tree of row L17, and the north
edge's stacks kept clear of the SM pins, or those pins moved off M5.

Why setup fell after extraction
-------------------------------

T11's routed database was timed again three ways with the same netlist and
constraints (``report_checks`` in OpenROAD, slow corner):

=============================== ============ ============ =====================
Parasitics                      WNS          TNS          ``rtn_data[82]`` path
=============================== ============ ============ =====================
Global-route estimate (stage)   -23.2 ps     -0.08 ns     above -23.2 ps
Placement estimate              -90.1 ps     -9.10 ns     -69.6 ps
Extracted route (6_final.spef)  -137.0 ps    -21.96 ns    -137.0 ps
=============================== ============ ============ =====================

The clock arrivals move little between the estimate and the extraction
(mean 798.5 against 790.8 ps, the worst register 52 ps earlier and 28 ps
later), so the tree is not what the extraction changed. On the worst path
one net makes most of the difference. ``net24513`` runs from ``wire24513``
(BUFx16f) 153 um down the east spine on M3 to ``_41019_``, and its wire
delay is 112.3 ps extracted against 55.8 ps estimated, with a slew of
340 ps at the far pin against 168 ps. Its totals agree (5,291 ohm and
32.2 fF extracted against 27.2 fF estimated), but the extraction holds the
153 um run as one resistor of 4,392 ohm. Its ground capacitance is split
between the two ends (1.77 fF each), and all of its coupling capacitance,
25.6 fF, sits on the far node. The driver's pi model shows it::

    estimate    Pi model C2=9.985 Rpi=3.369 C1=18.376, Ceff=12.539
    extracted   Pi model C2=3.744 Rpi=4.918 C1=29.609, Ceff=5.216

A uniform line's pi model puts five sixths of the capacitance at the far
end behind about half of the resistance. With the coupling lumped at the far
node, that node waits for the whole resistance, so the delay doubles, and the
error grows with the square of the length. Scaling every estimated wire's resistance instead overshoots
(1.5 times gives -216 ps and TNS -82.6 ns), so the estimate is not wrong
across the board. The sign-off extracts with the same rules and the same
extractor, so it reads the same delay.

The top's repair therefore cuts every net to 80 um at placement, after the
tree and at global route (``repair_design -max_wire_length 80``), where the
lumped error is at most about 18 ps on M3.
