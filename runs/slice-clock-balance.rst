Second and third ECO passes: clock balance and hold
====================================================

B9g east missed its sign-off on setup (-21.9 ps), FF hold (-4.3 ps) and
port skew (56.6 ps against 47.15 ps), and B9g north passed with 0.7 ps of
FF hold in the flow's own report, under the 8 ps margin that the top's flat
timing needs (see the grid-jumper record). Run B9h adds a second ECO pass to
both slices' flow (commit ``7180e71``), and run B9i a third pass that mends
only what still fails.

Cause
-----

The slice's tree stage balances the clock at the clock gates' inputs, not
in the subtrees below them. The east tree clocked the counters of groups 20
and 21 first, below warp gate 5 and their group gates, and a flow report of
B9g's final database shows the gated counters as the only registers below
the port skew floor::

    slow: registers clocked from 256.6 ps, mean 313.2 ps (B9g east)
    u_slice.u_group_counters.g_group[20].*: 13 regs clk 256.6..275.5, setup in -21.9, setup out 187.3, hold FF in 40.0
    u_slice.u_issue.g_slot[1].*: 112 regs clk 307.7..319.2, setup in 11.7, hold FF in -6.2

The paths into the counters from ``return_tag`` launch at 312.7 ps and
capture at 234.3 ps, so clocking the counters later mends setup and port
skew together, and the counters have 150 ps and more of setup on their own
launches to give.

Second pass
-----------

``flow/slice/eco_balance.tcl`` runs on the routed, extracted slice after
the grid jumpers, as the stages ``eco2-repair``, ``eco2`` and ``eco2-vt``
in a flow variant of their own (the route and the threshold swaps are the
first pass's scripts). It:

* finds the registers below the port skew floor (the mean less 47.15 ps,
  plus a 5 ps guard) and those that miss setup, and groups them by the
  clock gate that drives them;
* puts a delay cell on each such gate's clock pin (a buffer under 20 ps
  wanted, HB1 to 40 ps, HB2 beyond), one at a time, while the setup out of
  the gate's registers keeps its 10 ps margin;
* then gives each endpoint under the 8 ps hold margin at either corner the
  smallest delay cell on its data pin that meets the margin, tried in place
  and timed, or the largest that setup allows;
* legalizes the new cells with every other cell locked, and routes their
  nets globally. Where it finds nothing to mend, it passes the database on
  unchanged and the route and swap stages copy it.

On B9g east it moved 145 registers under 27 gates, one cell each::

    balance: registers clocked at SS from 256.6 ps, mean 313.2 ps, port skew limit 47.15 ps, floor 271.0 ps
    balance: u_slice.u_group_counters.g_group\[20\].g_used.u_gate.u_icg clocked 33.3 ps later at SS by 1 cells (31.9 ps wanted), 149.3 ps of setup out of its registers
    balance: 27 delay cells on clock gates; registers now clocked at SS from 270.6 to 376.5 ps, mean 314.0 ps
    balance: after the clock balance: setup WNS -1.2 ps TNS -1.2 ps at slow, hold WNS -10.9 ps at slow and -11.0 ps at fast, 3941 hold buffers
    balance: 337 delay cells on short hold paths
    balance: after hold repair: setup WNS -1.2 ps TNS -1.2 ps at slow, hold WNS 9.1 ps at slow and 1.1 ps at fast, 4278 hold buffers

Ten endpoints, most of them ``u_issue.block_free``, had no setup room for
a delay cell. On B9g north it moved no register and added 39 delay cells
for hold. The first version of the stage let hold limit the clock moves
and stopped at 3 of 27 gates, since each move takes hold from the scan
links of the gated registers; the version above leaves the scan links to
the hold repair that follows.

The route of the new cells' nets took 2 h 51 min on east (violations after
each iteration 1404, 777, 749, 35, 1, 1, 0) and 2 h 3 min on north (781,
659, 656, 10, 0), with no rerouting or antenna rounds. After the third
iteration on east, 710 of its 749 violations were metal spacing, most of
them between the rails and the clock nets of the group gates and the
return buffer's entries; they cleared in the fourth iteration, the first in
which the router may take up the wires that it kept.

Results, B9h
------------

Full ``signoff run`` of each slice, recorded into ``runs/signoff.csv``:

========================= ==================== ====================
Figure                    North                East
========================= ==================== ====================
Verdict                   SIGNOFF PASS         FAIL (slack open)
Setup at SS               +5.1 ps              +0.2 ps
Hold at FF                +2.6 ps              -5.8 ps, 2 endpoints
Port skew                 35.9 ps              45.3 ps
Register clock spread SS  72.5 ps              106.1 ps
IR drop, worst rail       VDD 0.517%           VDD 0.547%
========================= ==================== ====================

East's hold misses are ``u_slice.return_data[2]`` into ``data_q[2]`` of two
return-buffer entries, which the repair had left at +1.1 ps and the route
took to -5.8 and -2.7 ps. The sign-off's clocks group failed only on its
pending row, since port skew now passes, and the row was removed.

The flow's shift-mode report reads FF hold of -7.7 ps (east) and -2.7 ps
(north) at ports into ``slot_tagged``, ``skid_count`` and ``sm_iss_ready``,
which the sign-off's shift mode does not show (its worst shift hold equals
the functional one in both slices). The repair constraints cover the
functional mode with the scan enable free, not the shift mode's port
budgets. This difference was not looked into further.

The threshold-swap session of the second pass printed -937.3 ps of setup
after its 23 hold swaps on east, and copied 22 swaps into the routed
database, whose final report and sign-off read +0.2 ps. The transient
figure was not looked into further.

Third pass, B9i
---------------

A third pass in the same form (stages ``eco3-names``, ``eco3-repair``,
``eco3``, ``eco3-vt``, settings ``flow/slice/eco_touchup.mk``) mends only
what still fails: hold below 0 ps and registers outside the port skew
limit itself. Its first stage gives the second pass's cells the prefix
``eco2_``, since the balance script counts cells of its own names as new
and would route their nets again. On east it added one delay cell and
routed two nets::

    balance: 1 delay cells on short hold paths
    balance: after hold repair: setup WNS 0.2 ps TNS 0.0 ps at slow, hold WNS 2.0 ps at slow and 1.7 ps at fast, 3942 hold buffers

North passed through unchanged apart from the cells' names::

    balance: nothing to mend, 5_4_eco_named.odb passed on unchanged

North B9i passed its full sign-off again (SIGNOFF PASS, 28 checks), with
the same figures as B9h. East's third-pass route of its two nets had 473
violations after each of its first two iterations (the second pass's route
had 1,404 after its first, for 712 nets), and was stopped in its third
iteration at the session's end, so east has no B9i database, sign-off or
netlist check. The router's first iterations keep every wire that it did
not lay itself, so a small ECO on this slice still takes the four or five
whole-die iterations (20 to 35 minutes each) that the larger ones took.

Not run: east B9i past its route, and the scan, reset and memory BIST
checks on B9i's netlists.
