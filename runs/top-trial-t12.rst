Top trials on the late-register feeds
=====================================

Runs T12a and T12b take the top again on the routed views of B8 (north) and
B7 (east), which B9 replaces, to judge three changes at global route before
the top is built on B9's views:

- the clock tree stage's feeds for the late registers (review row L17),
  first used here;
- the north SM pins moved off the M7 strap columns (row L20);
- nets cut to 80 um at global route (row L21), and in T12b also the clock
  nets timed on their M5 estimate at global route, with setup repair keeping
  the cuts.

Neither run went into detailed routing. The slices' ECO routes held 28 GB of
the machine's 47 GB while they ran, and the top's route needs up to 27 GB.

Clock tree
----------

T12a's tree stage gave the 64 late registers feeds of their own from the
register tree's root, in seven groups, and removed 14 idle tree buffers::

    cts: register tree from 567.6 to 598.3 ps at slow, without its late registers
    cts: late0 registers at 672.3 ps at slow, -7.6 ps from the mean
    cts: late3 registers at 693.4 ps at slow, 13.5 ps from the mean
    cts: mean register clock arrival 679.6 ps at slow

On placement estimates the top's ``clk`` registers lie between 716.7 and
758.5 ps at SS after global route, a spread of 42 ps, against 641.2 to
916.6 ps in the extracted T11.

=============================== ============================ ================= ============
Stage                           Setup WNS / TNS at SS        Hold SS / FF      Hold buffers
=============================== ============================ ================= ============
T11, clock tree, repaired       -44.1 ps / -4.15 ns          -5.2 / +2.2 ps    6,123
T12a, clock tree, repaired      -4.7 ps / -0.01 ns           +1.4 / +1.8 ps    5,855
T11, global route, repaired     -23.2 ps / -0.08 ns          -1.5 / -1.7 ps    6,772
T12a, global route, repaired    -27.7 ps / -0.15 ns          +4.9 / +4.2 ps    6,103
=============================== ============================ ================= ============

North pins
----------

The power grid stage moved 355 of the 1,624 north pins::

    Moved 355 of 1624 north pins off the strap columns

Global route ends with 9 overflows (2 horizontal and 1 vertical at most in a
tile), none of them at the north edge. Whether the pins' access is clear is
known only after a detailed route.

Long nets at global route
-------------------------

Cutting nets to 80 um inserted 4,558 buffers on 3,745 nets (3,655 long
wires), and the repair tool warned that the cuts cost delay on its own
estimate::

    [WARNING RSZ-0065] max wire length less than 173u increases wire delays.
    [INFO RSZ-0038] Inserted 4558 buffers in 3745 nets.

Setup repair then started at -167.0 ps and TNS -11.7 ns on the estimate, and
removed 277 buffers on its way to -27.7 ps. That removal undid the cuts on
the critical nets. The worst path after repair is again a junction select
into the E2 register beside ``u_slice_4``, with one long net left
(``wire31905``, 193.8 ps including its wire).

The global route's parasitics also move the clock. Timed in one session on
T12a's routed database with three parasitic views:

=================================== ========== ========== ============= =============
Parasitics                          WNS at SS  TNS        ``u_slice_4`` E2 register
                                                          clock pin     beside it
=================================== ========== ========== ============= =============
Placement estimate (clock on M5)    -122.0 ps  -10.89 ns  471.8 ps      732.3 ps
Global route estimate               -24.2 ps   -0.98 ns   419.6 ps      682.0 ps
Global route, clock nets on M5      -40.2 ps   -2.28 ns   471.8 ps      732.3 ps
=================================== ========== ========== ============= =============

In T11 the M5 estimate of the clock came within 20 ps of the extracted
arrivals at every slice clock pin (``u_slice_4`` 531.3 against 516.8 ps),
while the global route's estimate had put that pin some 70 ps early. T12a's
global route stage therefore repaired against skew that a routed top does
not have, and it inserted hold cells for hold misses of up to -35.9 ps at SS
that came from the same error. The global route stage now estimates the
clock nets on M5 and keeps the cuts through setup repair
(``-skip_buffer_removal``). T12b runs that stage on T12a's clock tree
database::

    grt: before repair: setup WNS -38.4 ps TNS -898.6 ps at slow, hold WNS 3.8 ps at slow and 2.8 ps at fast

against T12a's -24.7 ps and hold -35.9 ps (SS) and -9.2 ps (FF) before repair.

Setup repair kept 44 inserted buffers and removed none, and ended at
-8.0 ps with 3 endpoints short. The reroute of the moved nets took it back
to -15.9 ps::

    grt: after repair: setup WNS -15.9 ps TNS -126.0 ps at slow, hold WNS 4.8 ps at slow and 5.1 ps at fast, 53822 cells, 5888 hold buffers

=============================== ============================ ================= ============ ========
Global route, repaired          Setup WNS / TNS at SS        Hold SS / FF      Hold buffers Overflow
=============================== ============================ ================= ============ ========
T12a                            -27.7 ps / -0.15 ns          +4.9 / +4.2 ps    6,103        9
T12b                            -15.9 ps / -0.13 ns          +4.8 / +5.1 ps    5,888        5
=============================== ============================ ================= ============ ========

T12b's figures count the clock as the routed top will, so they are the ones
to compare with an extraction. The worst endpoints are still the E2
registers beside ``u_slice_4`` (``rtn_data[55]`` -15.9 ps, ``[92]`` -13.2 ps,
``[52]`` -8.0 ps) and the SM issue input of ``u_slice_0`` (-7.9 ps).

Not run: detailed route, extraction and sign-off of either trial, so neither
the north pins nor the effect of the cuts on extracted delay is confirmed.
The next top run is built on B9's views with every change of T12b.
