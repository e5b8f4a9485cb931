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
the same figures as B9h.

East's third-pass route of its two nets took 2 h 35 min (6 threads). The
router kept every wire that it did not lay itself for its first three
iterations, so a small ECO on this slice still costs the whole-die
iterations (20 to 35 minutes each) of the larger ones::

    iteration      0    1    2    3    4    5    6
    violations   473  473  473   14    1    1    0

(The second pass's route had 1,404, 777, 749, 35, 1, 1 and 0 for 712
nets.) East B9i's sign-off is open on one item, FF hold at one endpoint,
with 27 checks passed: setup +0.3 ps, port skew, DRC, LVS, routing and IR
pass, and the flow's own final report reads the same -0.9 ps::

    fail hold/func/FF: -0.000892 ns (at least 0), u_slice.return_data[2]$_DFF_P_/QN to
      u_slice.u_return_buffer.g_bank[3].g_entry[0].data_q[2]$_DFF_P_/D; 1 of 10526 endpoints miss
    (the same endpoint in shift and mbist)
    SIGNOFF OPEN rlq_slice-e (not signed off): 27 passed; open: slack

The repair had left every endpoint at +1.7 ps or more at FF on the second
pass's extracted wires; after the route of the two nets this one read
-0.9 ps. The capture
clock of ``g_bank[3].g_entry[0]`` runs 240.2 ps at FF, 75 ps after the
launching ``return_data`` register, through the delay cell that the
second pass put on that entry's gate (``skew_eco7640``, HB2xp67).

Clock-side threshold swaps, B9j
-------------------------------

One more delay cell would cost one more whole-die route. The third pass now
ends with a stage of its own, ``eco3-clock`` (``flow/slice/eco_clock.tcl``,
settings ``flow/slice/eco_clock.mk``), that clocks the capture register a
little earlier instead: it swaps LVT buffers on the register's clock branch
below its gate to their SLVT twins, which share footprint and pins, so no
wire changes. It tries the cells nearest the register first, aims each
endpoint at +2 ps, and keeps a swap only where the endpoint gains, no other
endpoint goes under zero for setup or hold, setup stays at least where it
was, and no register falls below the port skew floor. On east B9i it swapped
five leaf and branch buffers of three return-buffer entries::

    clock swap: u_slice.u_return_buffer.g_bank[3].g_entry[0].data_q[2]$_DFF_P_/D at -0.9 ps
    clock swap:   clkbuf_4_5__f_..g_bank[3].g_entry[0].entry_clk BUFx12f_ASAP7_75t_L to BUFx12f_ASAP7_75t_SL, hold -0.9 to 0.3 ps
    clock swap:   clkbuf_3_2_0_..g_bank[3].g_entry[0].entry_clk BUFx12f_ASAP7_75t_L to BUFx12f_ASAP7_75t_SL, hold 0.3 to 2.4 ps
    (and one leaf buffer each for g_bank[3].g_entry[1], g_bank[1].g_entry[1] and
     g_bank[3].g_entry[0]'s other leaf, whose endpoints read 1.6 to 2.0 ps)
    clock swap: after swaps: setup WNS 0.3 ps TNS 0.0 ps at slow, hold WNS 5.6 ps at slow and 2.4 ps at fast
    clock swap: 5 cells swapped in the routed database

On north, whose flow report read +1.1 ps of FF hold at
``u_issue.sm_iss_ready`` (its B9i sign-off read +2.6 ps), the stage swapped
one leaf buffer of the register tree::

    clock swap: u_slice.u_issue.sm_iss_ready$_SDFF_PN0_/D at 1.1 ps
    clock swap:   clkbuf_3_5__f_clk_regs BUFx12f_ASAP7_75t_L to BUFx12f_ASAP7_75t_SL, hold 1.1 to 2.4 ps
    clock swap: after swaps: setup WNS 4.7 ps TNS 0.0 ps at slow, hold WNS 10.1 ps at slow and 2.4 ps at fast

With the target set to -100 ps on the make command line, the stage passed
north's database on byte for byte (``cmp``), which is the path that a slice
with nothing under the target takes::

    clock swap: no endpoint under the hold target of -100 ps, database passed on unchanged

That leaf clocks port registers, so north's timing views changed: the
``sm_iss_ready`` output comes 4 ps earlier, and the ``bist_start`` and
``sm_iss_valid`` inputs' checks move by up to 4 ps (a diff of the slow
views). East's views came out the same
byte for byte as B9i's, since its swaps lie below return-buffer gates that
clock no port register.

East B9j (flow of commit ``cdc40af``) reaches ``SIGNOFF PASS`` with 28
checks, once the pending row of its hold miss was removed (the first B9j
run failed on that row alone, since nothing failed under it any more)::

    SIGNOFF PASS rlq_slice-e: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

========================== ============ ============ ============
Figure                     B9h          B9i          B9j
========================== ============ ============ ============
Setup at SS                +0.2 ps      +0.3 ps      +0.3 ps
Hold at FF                 -5.8 ps      -0.9 ps      +2.4 ps
Port skew at SS            45.3 ps      45.2 ps      45.3 ps
IR drop VDD / VSS          0.547/0.524% 0.546/0.523% 0.546/0.523%
========================== ============ ============ ============

The worst FF hold is still at ``g_bank[3].g_entry[0].data_q[2]`` (+2.4 ps
in func, shift and mbist). The worst drop on both rails is at the root
buffer ``clkbuf_1_0__f_clk`` (79.2, 58.0 um), as in B9h.

.. image:: img/slice_e_b9j_ir_vdd.png
   :width: 45%

.. image:: img/slice_e_b9j_ir_vss.png
   :width: 45%

North B9j, with its one swapped leaf and the views that changed with it,
passes its full sign-off again (28 checks)::

    SIGNOFF PASS rlq_slice-n: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup is +5.3 ps at SS (B9i: +5.1), FF hold +3.8 ps at ``sm_iss_ready``
(B9i: +2.6), port skew 35.9 ps, IR drop VDD 0.517% at ``clkbuf_1_1__f_clk``
and VSS 0.508% at ``clkbuf_0_clk_regs``, as in B9i.

.. image:: img/slice_n_b9j_ir_vdd.png
   :width: 45%

.. image:: img/slice_n_b9j_ir_vss.png
   :width: 45%

Scan shift and capture (8 chains) and the four-state reset pass on the B9j
netlists of both slices (N5 in the netlist record).

Not run: memory BIST on the B9j netlists, and the top on B9j's views.
