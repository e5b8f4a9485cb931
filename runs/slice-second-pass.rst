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

East at global route (B6)
-------------------------

After its clock tree the east slice had -10.4 ps setup at SS, +2.2 ps hold at
FF and 51.2 ps clock pin slew at SS. After global route: setup -14.3 ps on
the same entry gate enables, hold -33.3 ps at FF on the SM issue inputs, no
overflow. An IR estimate at global route with the north workload's instance
power gave 0.38% on both rails.

Not run: the east variant's detailed route, ECO, final layout and sign-off
with these changes; flat timing with B5.
