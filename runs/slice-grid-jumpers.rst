Grid jumpers beside the slice macros
====================================

B9's north slice passed every sign-off check but its VDD drop, 0.711%
against the slice's 0.6%, at the root clock buffer ``clkbuf_0_clk`` below
the register-file pair (see the third-pass record). Run B9g adds a stage
after the threshold swaps that mends the grid where the drop came from, on
the routed database, and signs the north slice off again.

Cause
-----

The supply shapes around the buffer, read from the final database, show
that the rail it sits on has no via to the straps over the macros' span::

    VDD M5  66.312 1.327 66.432 48.353      core strap, ends at its last stack
    VDD via 66.312 48.307 66.432 48.353     stack on the rail at 48.33 um
    VDD M2  1.08 48.861 134.298 48.879      rail at 48.87 um, no stack between 55.5 and 82.5 um

The macro grids keep the core grid 2 um off each macro. The rail of the row
next to the register files (48.861 to 48.879 um) ends 1 nm short of the
pair's halo at 48.88 um, but a stack on it would reach 48.893 um, so the
grid generator left out its stacks and trimmed each core M5 strap to the
stack before. That rail is fed only at x 55.5 and 82.5 um,
27 um apart, and the root buffer sits 12 um from the nearer end. The same
happens above the buffer macros of the upper row, where the VSS rail at
y 90.18 um is crossed by every core strap without a via (the macros' halo
starts at 90.184 um). That rail carried the VSS worst point, 0.592%, at the
macro clock buffer of ``u_buffer_ram_4``.

Fix
---

``flow/slice/eco_grid.tcl`` runs as the stage ``eco-grid`` between the
threshold swaps and the final database. For every rail that a core strap of
its net crosses, or ends within 0.6 um of, without a via stack, it adds a
jumper to the next rail of the net that has a stack on that strap: a VIA23
on each rail and an M3 wire between them. The M4 tracks beside the
register files carry their pin wires, which left no room for a full stack
on any of the four strap ends below the pair. The jumper takes the free M3
track nearest the strap, within 2.7 um, that keeps the M3 and V2 spacing
to every signal and supply shape and puts no via over a flip-flop or latch.
The placement check counts a supply via over a cell with M2 shapes of its
own as blocking it (``DPL-0010``), which the first version of the stage did
to three flip-flops of the return buffer.

The stage moves no cell and changes no signal wire, so timing is as before
(flow report of the final database)::

    func slow: setup WNS 5.0 ps TNS 0.0 ps, hold WNS 6.9 ps TNS 0.0 ps
    func fast: setup WNS 189.4 ps TNS 0.0 ps, hold WNS 0.7 ps TNS 0.0 ps

On B9 north the stage finds 19 such rails, 4 of VDD below the register
files and 15 of VSS above the upper buffer macros, and gives each a jumper::

    eco: 19 rails cross or end short of a strap of their net without a via stack
    eco: 19 of 19 short rails get a jumper

Results
-------

``signoff run signoff/rlq_slice.toml -D variant=n --record`` on the final
database of B9g, with the pending IR row taken out, gives::

    PASS  ir           3 of 3 items passed
    PASS  slack        54 of 54 items passed
    SIGNOFF PASS rlq_slice-n: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run before it, with the pending row still in, failed only on that row
and on the placement check of the first version of the stage (see above).
``scripts/ir_maps.py`` on the run's folder::

    ir: PASS 2 maps, worst drop VDD 0.517%, VSS 0.509%

========================== ====================================== =========================
North, sign-off            B9                                     B9g
========================== ====================================== =========================
VDD drop                   0.711% at (67.7, 48.9) um              0.517% at (79.2, 76.4) um
VDD worst cell             ``clkbuf_0_clk``                       ``clkbuf_1_1__f_clk``
VSS drop                   0.592% at (17.7, 90.2) um              0.509% at (79.2, 58.3) um
VSS worst cell             macro clock buffer, ``u_buffer_ram_4`` ``clkbuf_0_clk_regs``
Setup and hold, every mode +5.3 ps and +2.3 ps                    +5.3 ps and +2.3 ps
Sign-off                   25 passed, failed on IR                SIGNOFF PASS, 28 passed
========================== ====================================== =========================

.. image:: img/slice_n_b9g_ir_vdd.png
   :width: 360
   :alt: VDD drop of B9g north, worst 0.517% right of the regfile pair

.. image:: img/slice_n_b9g_ir_vss.png
   :width: 360
   :alt: VSS drop of B9g north, worst 0.509% right of the regfile pair

Both worst points now lie on the rows right of the regfile pair, whose rails
start at the halo's edge at x 78.57 um and meet their first stack 4 um on.

East
----

The east slice's ECO route was run again from its repair database and had
not ended when this record was written, so the stage has not yet run on the
east slice.

Not done: the grid generator's halo is unchanged, so a slice built again
from its floorplan still leaves these rails without vias and relies on the
stage.
