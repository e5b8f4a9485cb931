Second slice pass: regfile straps and leaf buffers
==================================================

Run B5 rebuilt the north slice from synthesis with the RTL at freeze (the
drain skid's select taken off ``sm_drn_ready``), the new minimum input delay
of -80 ps on the SM inputs, and four flow changes aimed at the misses of B3:
M5 straps of their own over the regfile macros, the macros' clock buffers
fixed under a strap pair, leaf buffers moved to the centre of their sinks,
and hold repair by delay cells only where setup slack allows. Run B6 took the
east slice through the same flow to global route. Its detailed route could
not start while the north and top routes held the memory, so the east
variant's final layout is still that of B4.

.. image:: img/slice_n5_routed.png
   :width: 300

Power grid and clock pin slew
-----------------------------

The regfile macros' 45 supply stripes had met only one or two core straps.
Their own grid now gives about 620 VIA45 and 84 VIA56 per net over the two
regfiles, against 138 to 148 and 21 to 28 before. M5 use at global route
rose from 31.1% to 34.0% with no overflow.

============================ ============= =============
Figure                       B3            B5
============================ ============= =============
IR drop VDD (sign-off)       0.88%         0.50%
IR drop VSS (sign-off)       0.93%         0.41%
Clock pin slew at TT         70.6 ps       52.0 ps
Setup at SS (sign-off)       -8.4 ps       -38.0 ps
Hold at FF (sign-off)        +0.1 ps       -30.9 ps
Detailed route               1 h 56 min    1 h 35 min, 6 threads
Routing violations           0             0
============================ ============= =============

The worst drop points are now the register tree's own buffers at the centre
of the slice (``clkbuf_leaf_4_clk`` for VDD, ``clkbuf_regs_0_clk`` for VSS),
right of the regfile pair, where the core straps stop at the macros' 2 um
halo::

    drop/VDD  0.49557 % (at most 0.6), 3.47 mV at clkbuf_leaf_4_clk (78.786, 71.55)
    drop/VSS  0.40857 % (at most 0.6), 2.86 mV at clkbuf_regs_0_clk (78.948, 71.28)

The slew miss of B3 came from H-tree leaf buffers that stood 30 to 64 um
from their registers and a few registers 60 to 80 um from their cluster.
After moving 36 leaf buffers and 16 clock pins the worst pin is at 52.0 ps::

    slew/func/TT  51.968 ps (at most 60), u_slice.u_drain.g_skid[0].data_q[20]$_DFF_P_/CLK

.. image:: img/slice_n5_ir_vdd.png
   :width: 300

Timing
------

The drain's old setup path from ``sm_drn_ready`` is gone. Two new misses
took its place::

    setup/func/SS  -0.037965 ns, u_slice.return_tag[13]$_DFF_P_/QN to
                   u_slice.u_return_buffer.g_bank[3].g_entry[1].u_entry_gate.u_icg/ENA; 89 of 10462 endpoints miss
    hold/func/FF   -0.030852 ns, sm_iss_valid to u_slice.u_issue.sm_iss_ready$_SDFF_PN0_/D; 21 of 10462 endpoints miss

The write-buffer entry gates are clocked about 150 ps ahead of the return
registers that launch their enables, so the gate enable keeps that much less
of the cycle. The clock tree stage had them at -9.4 ps, and global route at
-42 ps after repair, which the SLVT swaps of the ECO stage brought to
-38 ps. The fix is to clock those gates from the same branch as the return
registers, or to register the enable a cycle earlier in the return buffer's
own write path.

The hold misses follow the -80 ps minimum input delay, which now asks the
slice to keep the hold margin that the top's longer clock path needs. The
stock hold repair put HB4 cells on ``sm_iss_addr[47]`` and broke setup by
62 ps, so the flow's own repair inserts delay cells only where setup has
room, and it left 21 endpoints short. A trial that falls back to a smaller
delay cell where the needed one would break setup took FF hold at global
route from -35.0 to -8.5 ps with setup unchanged; it is not in the flow yet,
because B5 was built without it.

Own checks on the final north layout
------------------------------------

The scan shift through every chain and the four-state reset simulation pass
on B5's final netlist (``scripts/check_scan.sh``, ``scripts/check_reset.sh
--netlist``), and SLVT cells are 11.4% of its cells (``scripts/check_slvt.py``
on the slice alone). The IR maps of both rails are drawn from its sign-off
run (``scripts/ir_maps.py``).

East slice (B6)
---------------

After its clock tree the east slice had -10.4 ps setup at SS, +2.2 ps hold at
FF and 51.2 ps clock pin slew at SS. After global route: setup -14.3 ps on
the same entry gate enables, hold -33.3 ps at FF on the SM issue inputs, no
overflow (29.4% of the capacity used). Detailed routing took 1 h 28 min with
6 threads and ended with no violation. The ECO stage swapped 100 cells to
SLVT on the routed database.

.. image:: img/slice_e6_routed.png
   :width: 300

Its full sign-off (``signoff run signoff/rlq_slice.toml -D variant=e
--record``) is FAIL with 24 checks passed: IR now passes, and the row that
listed it is gone from the pending list. Electrical fails, and slack is
open::

    drop/VDD  0.376% (at most 0.6), drop/VSS  0.442% (at most 0.6); B4 had 0.88% and 0.93%
    slew/func/SS   0.345 ns (at most 0.32) at _32037_/B3; 24 pins over, all on net4434
    setup/func/SS  -0.032 ns, u_slice.return_tag[11]$_DFF_P_/QN to
                   u_slice.u_return_buffer.g_bank[1].g_entry[1].u_entry_gate.u_icg/ENA; 13 of 10462 endpoints miss
    hold/func/FF   -0.027384 ns, sm_iss_warp[1] to u_slice.u_issue.g_slot[0].warp_q[1]$_DFF_P_/D; 49 of 10462 endpoints miss
    hold/func/TT   -0.004979 ns, 7 endpoints

.. image:: img/slice_e6_ir_vdd.png
   :width: 300

.. image:: img/slice_e6_ir_vss.png
   :width: 300

``net4434`` is the output of the placement buffer ``place4445``, a BUFx5
with 30 loads whose routed wire is longer than placement estimated. Setup
and hold repeat the north variant's two misses.

The scan shift through every chain and the four-state reset simulation pass
on B6's final netlist (``scripts/check_scan.sh``, ``scripts/check_reset.sh
--netlist``). Its virus-to-sustained power ratio on the final netlist is
1.241 against 1.3 (``scripts/power_ratio.sh``, B4 had 1.252).

Metal ECO trial
---------------

The ECO stage of B5 and B6 only swaps threshold voltages, because nothing
routes changed nets after it. A metal ECO (``flow/slice/eco_metal.tcl``,
target ``eco-metal``) repairs on the extracted slice and routes the changed
nets again. Its steps are extraction in a session of its own, removing the
fillers, a delay cell (HB1xp67) on the clock pin of each entry gate that
misses setup, setup repair with a 10 ps margin, and delay cells for hold
with a 5 ps margin where setup allows. Only new and resized cells are
legalized, and the wires come off every net whose pins changed. Incremental
global route, detailed route and fill follow.

On B6 the repair itself took the flow's extracted timing from -37.1 ps setup
and -33.5 ps FF hold to +9.6 ps setup and 0.0 ps hold, with 480 cells new or
resized and 1,304 nets to route again. On a copy of B5 it reached -4.2 ps
setup and -2.9 ps FF hold. The detailed route of the changed nets went from
2,639 violations to 3 in four iterations on B6, but each iteration took 10
to 20 minutes over the whole slice, and the three violations stayed. The
run was stopped, and B6 went to sign-off with the threshold-voltage ECO.
The metal ECO now has an eight-iteration cap and writes
``5_4_eco_metal.odb`` beside the stage chain. It does not feed the final
stage until one of its routes ends clean and signs off.

Not run: the metal ECO to the end on either variant, and its sign-off.
