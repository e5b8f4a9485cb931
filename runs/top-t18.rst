Top of the current RTL and the shared bump lattice (T18)
=======================================================

The top built from the current RTL, with ``BIST_STATUS``'s done bit set at
the edge that clears busy and the bumps of both rails on one 50 um
lattice, on the final views of both slices (B9r), in the build folder
from the committed flow. It is the top that the sign-off is to read.

Set-up
------

* Slice views: both slices' final views of B9r (``make -f
  flow/top/Makefile`` checks that each is written from the slice's final
  database). East's views are its final ones, where the trial T17 had the
  views from before east's second ECO pass.
* Synthesis (35,555 cells), floorplan, grid, bump check and placement ran
  with the Makefile's 4 threads, the clock tree stage with 4 and global
  routing with 8 (``THREADS=8`` on the command line); detailed routing
  runs on the flow's fixed 14 threads.
* Stage times (seconds): synth 48, floorplan 8, pdn 300, place 712, cts
  2,031, grt 3,281.

Grid and bumps
--------------

The grid stage wrote a bump file equal to ``signoff/rlq_top_bumps.toml``
and the placement stage's check passed::

    Bumps: 44 VDD and 44 VSS, 944 and 920 feed points

Clock tree and global route
---------------------------

Flow's own figures, slow and fast corners::

    cts: before repair: setup WNS -95.4 ps TNS -9317.3 ps at slow, hold WNS -134.8 ps at slow and -82.5 ps at fast, 47926 cells, 0 hold buffers
    cts: after repair: setup WNS 0.2 ps TNS 0.0 ps at slow, hold WNS 3.7 ps at slow and -4.7 ps at fast, 53665 cells, 5668 hold buffers
    grt: before repair: setup WNS -57.7 ps TNS -1666.2 ps at slow, hold WNS 6.3 ps at slow and -2.2 ps at fast, 53665 cells, 5668 hold buffers
    grt: after repair: setup WNS -19.1 ps TNS -166.6 ps at slow, hold WNS 5.3 ps at slow and 5.0 ps at fast, 55253 cells, 5707 hold buffers

The tree put the slices' clock pins within -5.6 to +9.3 ps of their
targets at slow and the late-register groups within -6.2 to +9.1 ps of the
mean register arrival (726.7 ps at slow). The five worst setup endpoints
after global routing are the return registers beside slice 4,
``u_xbar_final_4.rtn_data[45]``, ``[17]``, ``[35]``, ``[8]`` and ``[66]``
(-19.1 to -11.0 ps), which the post-route ECO's threshold swaps are to
mend. T17, on east's earlier views, ended its global route at -3.2 ps.

The first global route had no overflow (14.1% of the resources used).
The incremental route after timing repair ended with 8 overflows, 3 on
M4, 4 on M5 and 1 on M7, in a few gcells at x = 372.8 um, y = 559 to
562 um, the inner corner of the notch, where T16's route and ECO left
their markers; detailed routing was started on these guides without
clearing them first, so that it would end within the session.

Detailed route
--------------

The route ran on 14 threads alone on the machine (peak 34.5 GB) for 2
hours 31 minutes. Violations after each iteration::

    iteration       0     1     2    3    4    5    6    7    8    9   10
    T18         31639  5934  5203  905  450  237  179  169   82   70   61
    T16         30387  5777  4046  377  128  108   91   77   73   70   40

It ended at 61 violations (``reports/5_route_drc.rpt``, read by a short
script): 45 M3 shorts and spacing markers, 12 recheck markers on one net
(``net37030``, M2 and M3 at x = 208 um, y = 607 um), and 4 M4 spacing
markers against the notch's obstruction at x = 371.6 um (y = 537 and 549
um). Each of the 45 M3 markers is against VDD or VSS, where a signal's
M3 crosses the cut arrays of a power stack from M7 to the M2 rail, as in
T16's route (6 there): 20 along the top edge of the spine (y = 601 to 608
um), 21 at x = 343 to 388 um, y = 540 to 576 um, about the notch's inner
corner, and 4 elsewhere. Antenna checks found no violation (the
platform's LEF has no antenna rules). Fill took 76 s.

The layout after the route (``scripts/layout_boxes.tcl`` and
``scripts/layout_picture.py`` on ``5_2_route.odb``; cells coloured by
unit, hold cells black, the slices grey):

.. image:: img/top_routed_t18.png
   :width: 450

ECO
---

The ECO's first session (``make -f flow/top/Makefile eco THREADS=8``)
read the extracted route::

    eco: routed: setup WNS -3.9 ps TNS -6.5 ps at slow, hold WNS -35.1 ps at slow and -25.5 ps at fast, 55253 cells, 5707 hold buffers
    eco: after setup swaps: setup WNS 5.4 ps TNS 0.0 ps at slow, hold WNS -35.1 ps at slow and -25.5 ps at fast, 55253 cells, 5707 hold buffers

Setup after extraction was 15 ps better than at global route, and the
threshold swaps met it with 22 resized cells. The session then mended
hold (worst at first ``u_ingress.g_entry[4].data[90]`` SI, -24.6 ps after
the hold swaps) in 3,742 s::

    eco: 60 cells swapped to LVT on short hold paths
    eco: 66 clock cells swapped to SLVT
    eco: after clock swaps: setup WNS 5.2 ps TNS 0.0 ps at slow, hold WNS -29.0 ps at slow and -16.3 ps at fast, 55253 cells, 5707 hold buffers
    eco: 207 delay cells added on short hold paths in 2 rounds
    eco: after hold cells: setup WNS 5.2 ps TNS 0.0 ps at slow, hold WNS 4.2 ps at slow and 4.0 ps at fast, 55460 cells, 5914 hold buffers
    eco: 411 nets changed by the delay cells, 35 nets at 61 route markers, 239 wires taken off
    eco: 446 nets to route in detail

These are the flow's figures on the placed ECO, before the 446 nets are
routed again; ``5_4_eco_repair.odb`` is kept. The ECO's route had started
when the session ended and did not finish.

Not run or not settled
----------------------

* The route was started on guides with 8 overflows at the notch's inner
  corner, and ended with 61 violations, against T16's 40; the 45 M3
  markers at the grid's power stacks are about seven times T16's count,
  and their cause (the stacks of the M9 mesh of both rails, or the
  router's access to the M3 tracks beside them) has not been looked into.
* The ECO's route, the final database, the GDS and
  the top's sign-off, its IR drop on the shared lattice, the flat total,
  flat timing and the final-netlist checks of the top had not run by the
  end of the session. The databases of every stage through the ECO's
  first session are kept in the build folder.
