Slices rebuilt from an empty build folder (B9r)
===============================================

The build folder was empty, so both slices were built again from synthesis
with the flow of the current tree, whose slice RTL and slice flow are those
of B9j. Stage times (seconds, 6 routing threads)::

    stage        north   east
    route        8,046   10,441
    eco          6,031   12,552
    eco2         5,445   6,875
    eco3         0       6,388
    eco3-clock   90      88

Router violations after each iteration of east's first ECO route were
6,283, 1,663, 1,441, 36, 10, 10 and 0. Its second ECO pass routes 712 nets
of 364 new cells, as in B9h. Run again from its start in a later session
(the earlier session's route had been stopped), it ended at 0 violations;
its third pass also routed to 0.

North
-----

North's third pass found nothing to mend, and its clock swap stage swapped
one leaf buffer (``clkbuf_3_5__f_clk_regs``, FF hold at
``u_slice.u_issue.sm_iss_ready`` from 1.1 to 2.4 ps in the flow's report).
Its full sign-off (``signoff run signoff/rlq_slice.toml -D variant=n -j 8
--record``) read::

    SIGNOFF PASS rlq_slice-n: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The 19 recorded figures equal those of B9j in ``runs/signoff.csv`` (setup
+5.3 ps, hold +3.8 ps at FF, port skew 35.9 ps, IR 0.517%), and the file
did not change. The flow's own final report reads -1.2 ps of shift hold at
FF, which the sign-off, with its own clock reference, does not show.
The four-state reset check and the scan shift and capture check pass on
north's final netlist (3,090 samples; 8 chains).

East
----

East's third pass swapped 3 cells to LVT on short hold paths and routed its
changes to 0 violations; its clock swap stage swapped 3 cells. The flow's
final reports read::

    func slow: setup WNS 0.3 ps TNS 0.0 ps, hold WNS 5.6 ps TNS 0.0 ps
    func fast: setup WNS 185.9 ps TNS 0.0 ps, hold WNS 2.4 ps TNS 0.0 ps
    shift fast: setup WNS 9267.8 ps TNS 0.0 ps, hold WNS -7.6 ps TNS -39.0 ps
    func typical: clock pin slew at most 32.6 ps (u_slice.return_tag[17]$_DFF_P_/CLK)

The flow times shift hold against its own clock reference, as on north
(-1.2 ps there, which the sign-off does not show). GDS, views and the
hand-off set were written from the final database.

Its full sign-off (``signoff run signoff/rlq_slice.toml -D variant=e -j 8
--record``, 12 minutes) read::

    SIGNOFF PASS rlq_slice-e: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``runs/signoff.csv`` did not change, so its recorded figures equal those of
B9j (setup +0.3 ps, hold +2.4 ps at FF, IR 0.546% VDD and 0.523% VSS). The
four-state reset check and the scan shift and capture check pass on east's
final netlist (3,090 samples; 8 chains).

Not done
--------

* The top, which needs both slices' final views. Its synthesis ran (35,555
  cells) and is kept; a trial on east's views before its second pass went
  through global route (T17).
