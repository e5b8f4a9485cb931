Top to GDS
==========

Run T8 took the top from synthesis to GDS with the views of the slices at
RTL freeze: the routed north slice of B5 and the east slice of B6. It
repeated T7's flow with those views, because both slices came out of their
second pass 0.275 um smaller (134.991 um square) and with their pins in
other places. The slice outline follows ``CORE_UTILIZATION`` and the pins
follow the slice's own placement, so a top routed against older views no
longer fits newer slices. T7's routing was therefore not carried on.

.. image:: img/top_routed_t8.png
   :width: 400

================================ =============================== ================ ============
Stage                            Setup WNS / TNS at SS           Hold SS / FF     Hold buffers
================================ =============================== ================ ============
T8, clock tree, before repair    -242.5 ps / -86.6 ns            -288 / -216 ps   0
T8, clock tree, repaired         -93.1 ps / -14.1 ns             +0.5 / +2.4 ps   5,845
T8, global route, repaired       -49.3 ps / -0.97 ns             +3.1 / +4.6 ps   6,427
T8, final, flow report           -137.0 ps / -7.1 ns             -16.7 / -24.9 ps 6,427
================================ =============================== ================ ============

Global route used 13.8% of the capacity with no overflow, at 49,962 cells.
Its worst paths were the SM issue inputs of ``u_slice_4`` (-49 ps), which
end in the east view's 172 ps setup arc; that view came from B6's global
route database, before its detailed route.

Detailed route
--------------

The router ran ten iterations with 8 threads in 2 h 20 min and peaked at
26.7 GB. Antenna checking found no violation, so no antenna round ran::

    iteration   0      1     2     3    4    5    6    7    8    9
    violations  22516  2623  1862  666  569  507  409  402  392  381 -> 361 after post-processing

The marker report of each iteration located them. After iteration 4, 443 of
569 lay in one 2 x 3 um spot at (370 to 372, 561 to 564) um, the inner corner
of the notch. Both pin rows end 2 um from that corner (the link return pins
on M5 along the horizontal notch edge, the link request, clock, register
and test pins on M4 along the vertical one), the rails of the lower arm end
there, and the junction's ingress registers and the port buffers of both
rows crowd against it. In the final report 254 of the 361 are still there,
and most of the rest lie along the north port strip (y 740 to 748 um)::

    Metal Spacing M5 53, EOL keep-out M4 42, Short M2 28, Metal Spacing M3 26, Short M3 26,
    EOL spacing M5 26, Short M4 24, EOL keep-out M5 22, ...

The next floorplan should start both pin rows some um further from the
corner and keep a placement keep-out in the corner itself. The ten-iteration
cap in the flow comes from T7, whose router spent ten minutes an iteration
on one thread past iteration ten and cleared at most three violations each
time.

Fill placed SLVT fillers beside the LVT ones after the first try stopped on
DPL-0050, since repair had left SLVT cells in the rows.

Final timing
------------

The flow's own report on the extracted top shows setup at SS -137 ps in
``func`` (``u_reg_block.drop[0]``), then the north request merge's arm data
at -99 ps, and hold at FF -24.9 ps on the return inputs of ``u_slice_4``.
In ``shift`` mode hold at SS is -632 ps. Setup lost 88 ps from global route
to the extracted wires. Those paths were not read further in this pass.

Sign-off
--------

The full ``signoff run signoff/rlq_top.toml --record`` on T8 took 1 h 45 min
on 8 cores and ends SIGNOFF FAIL with 19 checks passed: lock, size,
structure, design, equivalence, bench, RTL, coverage, gate-level simulation
(memory BIST included), grid, mutants, power, parasitics, corners,
placement, constrained, exceptions, SDC and goals. The failures::

    crossings   81 crossings of the register port with no [[crossing]] entry
    ir          the bump sources lie on no M9 wire (the outline had shrunk)
    electrical  slew 444 pins over at SS, worst input355/Y 0.436 ns (at most 0.32);
                scan_out[64], scan_out[65], scan_out[67] meet logic with no buffer
    slack       setup/func/SS   -137.1 ps, u_slice_0/rtn_drop[0] to u_reg_block.drop[0], 267 endpoints
                output_setup/func/SS -24.8 ps, u_slice_4/sm_drn_data[44] to sm4_drn_data[44]
                hold/func/SS    -79.3 ps, u_xbar_final_4.rtn_tag[15] to u_slice_4/rtn_tag[15], 407 endpoints
                hold/func/FF    -70.3 ps, same path, 550 endpoints
                hold/shift/SS   -632.0 ps, reg_rst_n to u_reset_ctrl.u_port_sync.stage1
    clocks      port skew 66.2 ps against 47.2 ps at u_reset_ctrl.link_ready;
                clock pin slew 113.5 ps at TT at u_crossbar.stay_select[11]
    drc         36,826 V6 spacing markers in the spine grid's via stacks, 2,952 'M5 may
                not bend' at the east edge's port pins, 69 M4, M5 and V4 spacing markers
                (867 of 4,332 windows)
    routing     cut shorts and cut spacing; those the report lists lie at the notch's corner
    lvs         9 shorts; the six nets looked up are all among the route's violations
    macros      the east LEF differs from the one T8 was built with (obstructions 0.09 um)
    levels      the east slice's sign-off fails and the north slice's is open

The configuration now lists the register port's crossings (a synchronizer
each way, and the held address, data and read data as qualified buses), and
``--only crossings`` passes with them. The bump sources were written again
from T8's power grid, and ``--only ir`` then measured the drop::

    drop/VSS  5.7563 % (at most 1.8), 40.3 mV at clkfeed_u_slice_0_0 (371.52, 540.54)
    drop/VDD  5.5424 % (at most 1.8), 38.8 mV at clkfeed_u_slice_2_0 (371.52, 540.81)

.. image:: img/top_t8_ir_vss.png
   :width: 400

.. image:: img/top_t8_ir_vdd.png
   :width: 400

The mean drop is 0.22%. The peaks lie at the junction and along the east
spine's notch edge, where rows begin at the notch and the spine's M7 straps
stand 21.6 um apart, so the 18 nm M1 and M2 rails carry the current of the
first cells of each row a long way. The spine's straps were kept sparse for
the M3 and M5 tracks of its buses; the next grid needs a strap pair along
each notch edge and a denser pitch over the junction.

Flat timing
-----------

``scripts/flat_timing.sh`` read the final netlists and SPEF of the top and
both slices (every mode, SS and FF) and fails::

    func slow setup WNS -141.1 ps (2,465 endpoints, TNS -70.1 ns)
    func slow hold  WNS  -84.3 ps (491 endpoints)
    func fast hold  WNS  -73.7 ps (848 endpoints)
    shift slow hold WNS -632.0 ps, shift fast hold WNS -404.1 ps

The east slices' registers are clocked 94 to 130 ps after the top's at SS,
and the north slices' 20 to 54 ps after. The top's tree was balanced to the
east view written from B6's global-route database, whose insertion delay was
180.6 ps at SS, while the routed east slice reports a mean register clock
arrival of 270.7 ps on its own. The hold misses into ``u_slice_4`` follow
from that. Top views must come from the routed slice, as the flow does when
the slices are built first.

Own checks
----------

The scan shift through every chain passes on T8's final netlist
(``scripts/check_scan.sh``), the outline, slice places and channels pass
(``scripts/check_outline.sh``), and SLVT cells are 10.2% over the top and
its eight slices (``scripts/check_slvt.py``).

