Virus to sustained power on the whole block
===========================================

Runs W4 and W5 measured the ratio of virus to sustained standard-cell power
on the whole block with ``scripts/power_ratio_block.sh``. The script writes
the gate netlists of the final top database of T8, the final north slice of
B8 and the final east slice of B7, and simulates them together in the bench,
with the north netlist in ``u_slice_0`` to ``u_slice_3`` and the east one in
``u_slice_4`` to ``u_slice_7``. No RTL takes part. Both workloads pass the
bench on the netlists, and the whole block is dumped over 800 cycles of each
workload's measured traffic. Each database is then read with its own SPEF and
propagated clocks at the typical corner, and the dump is annotated on the top
and on each slice instance in turn, with every pin annotated from the dump.
The top reads the slices' typical Liberty views for the loads of their pins.
Macros are left out. W4 runs the virus of the bench before this change, and
W5 the virus described below. The sustained workload is the same in both,
and its figures agree to the last digit.

Cause
-----

In the earlier virus each slice's issue port took a four-line load about once
in 32 cycles, the rate at which the request port serves one slice, and sat
idle otherwise. The specification's virus keeps the issue side busy in every
cycle that the design accepts.

A first block run with a busy issue side gave a ratio of 1.279 and showed a
second cause. The top drew 28.08 mW in the virus against 34.63 mW sustained.
Its two return lanes, which run along both arms to the final select beside
every slice, held one value each in every cycle. The crossbar puts the first
return of each pair in round-robin order on lane 0. With slices t and t + 4
served together and link lane 1 carrying the complement of lane 0, that first
return always carried an odd line. The cells that feed
``u_xbar_final_7.rtn_data`` drew 0.43 mW in the virus against 2.64 mW with
the sustained run's random data.

Change
------

The bench now offers a load on every slice in every cycle in which
``smN_iss_ready`` is high. It sends a four-line load, with the fields of the
earlier virus, once the slice owes the link no request, and a load without
lanes otherwise. A four-line load holds the head of the issue buffer until
its last request enters the request register, so it is sent when that
register and the merge buffer are empty and leaves soonest. Loads without
lanes go to warps 0 to 3 and 60 to 63, alternately from each half and to the
warp with the fewest such loads waiting for a wake, with complementary
destinations and addresses. The held loads moved off those warps. The test
fails when a slice's ready issue port has no load offered in the measured
window.

Both link lanes now carry the same data, complemented in every cycle, and
serve slices t and t + 3. The odd distance still gives each slice an even and
an odd line in every eight cycles, so its returns alternate between the
pattern and its complement as before, and both return lanes of the top now
toggle in every cycle whatever order the crossbar picks.

Issue rates in the 1,000-cycle window, the same on RTL and on the netlists:

======= ============== ================== ================
Slice   Loads / cycle  With lines / cycle Wakes / cycle
======= ============== ================== ================
0       0.499          0.031              0.498
1 to 3  0.592 to 0.594 0.032              0.595
4 to 7  0.560 to 0.563 0.031 to 0.032     0.562 to 0.564
======= ============== ================== ================

Returns stay at 2.000 per cycle with no lane idle, and requests at 1.000 per
cycle. Loads without lanes flow at most in two of three cycles, because the
issue buffer's ready register falls for a cycle after two loads sit in it.

Results
-------

Standard-cell power in mW:

============== ========= ============ ===== ============ =====
Level          Sustained Virus (W4)   Ratio Virus (W5)   Ratio
============== ========= ============ ===== ============ =====
top's cells    34.631    27.254       0.787 55.159       1.593
``u_slice_0``  3.808     4.686        1.230 6.623        1.739
``u_slice_1``  3.847     4.682        1.217 6.980        1.814
``u_slice_2``  3.657     4.685        1.281 7.037        1.924
``u_slice_3``  3.717     4.689        1.262 7.052        1.897
``u_slice_4``  3.724     4.636        1.245 6.652        1.786
``u_slice_5``  3.589     4.634        1.291 6.632        1.848
``u_slice_6``  3.716     4.639        1.248 6.670        1.795
``u_slice_7``  3.681     4.637        1.260 6.664        1.811
eight slices   29.739    37.287       1.254 54.311       1.826
block          64.370    64.541       1.003 109.470      1.701
============== ========= ============ ===== ============ =====

The first block run, with the busy issue side and the earlier lane data, gave
28.081 mW for the top, 54.258 mW for the slices and 82.339 mW for the block.

By cell group, in mW:

================= ========= ========== ========== ======================
Group             Sustained Virus (W4) Virus (W5) W5 top / slices
================= ========= ========== ========== ======================
Clock             24.793    24.864     28.204     7.777 / 20.427
Sequential        10.675    14.441     18.657     8.500 / 10.157
Combinational     28.093    24.397     61.809     38.737 / 23.072
Leakage           0.810     0.835      0.794      0.145 / 0.649
================= ========= ========== ========== ======================

The top's clock group draws 7.777 mW in both workloads. The slices' clock
group rises from 17.017 mW to 20.427 mW, because the gates of the issue
slots, the tagged groups and the completion set now open in most cycles. The
largest rises in the slices are the issue slots (0.43 to 3.26 mW), the
completion set (0.09 to 2.75 mW), the request register (0.23 to 1.37 mW) and
the completion pick (0.01 to 1.09 mW), summed over the eight slices. In the
top, the eight final selects and their lane buffers draw 26.1 mW in the virus
against 13.4 mW sustained, counting the cells that feed their data
registers.

The script's own lines for W5::

   power: top                34.631     55.159   1.593
   power: slices             29.739     54.311   1.826
   power: block              64.370    109.470   1.701
   power: virus / sustained standard-cell power of the block = 1.701, limit 1.3
   POWER RATIO PASS

What limits the ratio
---------------------

The block's ratio is now 1.701 against the specification's 1.3, and every
level is above 1.3 on its own. About 25 mW of clock tree, clock gates and
leakage is drawn alike by both workloads. The return rate is the same in
both, so what is left to the virus is switching density and the issue side.
The issue side is bounded by the request port, which serves one line to each
slice in eight cycles, and by the two-entry issue buffer, which a four-line
load holds until its last request leaves.

Checks and what was not run
---------------------------

The script fails with exit 2 on a missing input, on a slice instance that the
top does not hold with the named database's module, on a dump window that
runs past the measured traffic, and on a report that it cannot read. Naming
``u_slice_4`` among the north instances stopped it with ``power: FAIL: the
top has no instance u_slice_4 of rlq_slice_n from the north database``, and
W4 ended with exit 1 on its ratio of 1.003. The window check sits in the
power harness, which the single-slice script shares. That script, given a
window of 900 cycles on the north slice, stopped on the sustained run's 800
measured cycles::

   POWER window of 900 cycles ends at cycle 1213, after the measured traffic that ends at cycle 1112
   power: FAIL: sustained run ended before a full window

With the placed slice databases and no slice SPEF, the script ran in its
estimated mode and gave 1.836 (slices 12.989 and 32.258 mW, ideal clocks,
top as in W5). That run only shows the mode working and is not a figure for
the final layout.

``make check-power`` runs W5's command. ``make virus-activity`` writes the
virus dump of the whole block on the same final netlists to
``build/power/virus/virus.window.vcd`` (scope ``rlq_power_harness/u_tb/dut``,
800 cycles, 17,852,061 changes, the same as W5's), which is the activity for
the IR analysis.

Other seeds, other windows and the slow and fast corners were not run. The
top database of T8 is not signed off: its detailed route left 361
violations, so its SPEF holds some shorted or open nets. The slice of B8 is
not signed off either. The slices' typical Liberty views that the top reads
come from the final slice databases, while T8 was built with earlier views.
