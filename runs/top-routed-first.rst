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

See the sign-off section below, written from ``signoff run
signoff/rlq_top.toml --record`` on T8.
