Slices rebuilt from an empty build folder (B9r)
===============================================

The build folder was empty, so both slices were built again from synthesis
with the flow of the current tree, whose slice RTL and slice flow are those
of B9j. Stage times (seconds, 6 routing threads)::

    stage        north   east
    route        8,046   10,441
    eco          6,031   12,552
    eco2         5,445   running at the end of the session
    eco3         0       not reached
    eco3-clock   90      not reached

Router violations after each iteration of east's first ECO route were
6,283, 1,663, 1,441, 36, 10, 10 and 0. Its second ECO pass routes 712 nets
of 364 new cells, as in B9h, and had reached 775 violations after its
first iteration when the session ended.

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

Not done
--------

* East's second and third ECO passes, its final database, views and
  sign-off.
* The top, which needs both slices' final views. Its synthesis ran (35,555
  cells) and is kept.
