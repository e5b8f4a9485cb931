Runs
====

Each row is one run that decided something. Slack figures are at the slow
corner (SS, 0.63 V, 100 C) in ``func`` mode with 5% derates, 10% on the
macros and 28 ps of setup uncertainty, with ideal clocks before the clock
tree. Area is standard-cell area with taps, macros excluded. The record of
each run gives the tool's own lines, the cause and what followed.

.. list-table::
   :header-rows: 1
   :widths: 8 16 14 9 9 8 9 7 10

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - S1
     - ``rlq_slice_n``, G = 4, 3 and 2
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 10,248 / 9,710 / 9,200
   * - P1
     - ``rlq_slice-n``, G = 4
     - placement
     - -10.2
     - -0.25
     - +27.9
     - not run
     - not run
     - not recorded
   * - P2
     - ``rlq_slice-n``, G = 2
     - placement
     - +18.6
     - 0
     - +34.8
     - not run
     - not run
     - 3,623
   * - P3
     - ``rlq_slice-e``, G = 2
     - placement
     - +7.1
     - 0
     - +31.2
     - not run
     - not run
     - 3,624
   * - T1
     - ``rlq_top`` with stand-in slice views
     - global route
     - -362 (placed), -434 (routed)
     - -306 (placed), -357 (routed)
     - -4.2
     - 0
     - not run
     - not recorded

   * - T2
     - ``rlq_top`` with both slice views
     - global route
     - -109 (placed), -194 (routed)
     - -128 (placed), -152 (routed)
     - not recorded
     - 0
     - not run
     - not recorded
   * - W1
     - ``rlq_slice-n``, virus and sustained power
     - placement
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ratio 0.605 (estimate)

   * - W2
     - ``rlq_slice-n``, clock gated, new virus
     - placement
     - +13.5
     - 0
     - +27.5
     - n/a
     - n/a
     - ratio 1.336 (estimate)

   * - B1
     - ``rlq_slice-n``, clock gated
     - detailed route (stopped)
     - -10.8 (global route)
     - -0.04
     - +13.7 (FF)
     - 0
     - 9,449 (stopped)
     - not recorded
   * - B2
     - ``rlq_slice-n``, hold margin 5 ps, HB cells
     - detailed route (stopped)
     - -18.3 (global route)
     - -0.11
     - +4.4 (FF)
     - 0
     - 6,861 (stopped)
     - not recorded

   * - B3
     - ``rlq_slice-n``, level-balanced tree, M2/M3 reserve, SLVT ECO
     - GDS, full sign-off
     - -8.4 (sign-off)
     - -0.10
     - +0.1 (FF)
     - 0
     - 0
     - 4,062
   * - B4
     - ``rlq_slice-e``, as B3
     - GDS, full sign-off
     - +1.0 (sign-off)
     - 0
     - -1.4 (FF)
     - 0
     - 0
     - 4,055
   * - T3
     - ``rlq_top`` with views of the placed slices
     - global route
     - -274
     - -256
     - -140 (FF)
     - 0
     - not run
     - not recorded

   * - W3
     - ``rlq_slice-n`` and ``-e`` final, lane masks in the virus
     - GDS
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ratio 1.174 (north), 1.252 (east)

   * - T4
     - ``rlq_top`` with views of the routed slices
     - global route
     - -258
     - -135
     - -26 (FF), -83 (SS)
     - 0
     - not run
     - not recorded

   * - T5
     - ``rlq_top`` after L1 and L2, routed slice views
     - global route
     - -54
     - -0.9
     - -30 (FF), -76 (SS)
     - 856
     - not run
     - not recorded
   * - T6
     - ``rlq_top``, SM inputs kept from repair, setup repair on GR
     - global route, stopped in hold repair
     - +0.3
     - n/a
     - n/a
     - 756
     - not run
     - not recorded
   * - T7
     - ``rlq_top``, SM port buffers at their pins
     - global route; detailed route not finished (95 violations after 10 iterations)
     - -17
     - -0.03
     - +4.4 (FF), +5.3 (SS), SM inputs left out
     - 0
     - not run
     - not recorded
   * - B5
     - ``rlq_slice-n``, regfile straps, leaf buffers, RTL at freeze
     - GDS, sign-off
     - -38.0
     - -0.98
     - -30.9 (FF)
     - 0
     - 0
     - see the sign-off record
   * - B6
     - ``rlq_slice-e``, as B5
     - GDS, sign-off
     - -32.0
     - -0.12
     - -27.4 (FF)
     - 0
     - 0
     - see the sign-off record
   * - T8
     - ``rlq_top`` with the views of B5 and B6
     - GDS, sign-off (361 routing violations after 10 iterations)
     - -137 (flow)
     - -7.1 (flow)
     - -24.9 (FF, flow)
     - 0
     - 361
     - see the record
   * - T9
     - ``rlq_top`` with the routed views of B5 and B6, T8's grid, corner pin gap, staggered feeds
     - global route
     - -43.1
     - -0.39
     - +3.3 (SS), +4.3 (FF)
     - 0
     - not run
     - see the record
   * - T10
     - ``rlq_top`` as T9 with the grid of G5
     - detailed route, stopped in iteration 7 (627 violations after iteration 6)
     - -42.9 (global route)
     - -0.42
     - +5.1 (SS), +3.9 (FF)
     - 0
     - 627
     - see the record
   * - B7
     - ``rlq_slice-e`` metal ECO on B6
     - GDS, sign-off PASS
     - +5.1 (sign-off)
     - 0
     - +2.6 (FF, sign-off)
     - n/a
     - 0
     - 4,147 (sign-off)
   * - B8
     - ``rlq_slice-n`` metal ECO on B5, full reroute
     - GDS, sign-off FAIL (one routing marker, slack open)
     - -28.9 (sign-off)
     - -0.43
     - -10.8 (FF, sign-off)
     - n/a
     - 1
     - 4,165 (sign-off)
   * - X1
     - ``rlq_slice-n`` final, M5 straps over the regfile macros (drop only)
     - GDS
     - n/a
     - n/a
     - n/a
     - n/a
     - not run
     - IR 0.46% (VDD), 0.73% (VSS)
   * - G4
     - ``rlq_top`` grid rebuilt on T8's final database (drop only)
     - GDS of T8
     - n/a
     - n/a
     - n/a
     - n/a
     - not run
     - IR 1.389% (VDD), 1.371% (VSS)
   * - G5
     - ``rlq_top`` committed grid rebuilt on T8's final database (drop only)
     - GDS of T8
     - n/a
     - n/a
     - n/a
     - n/a
     - not run
     - IR 0.930% (VDD), 1.372% (VSS)
   * - G6
     - ``rlq_top`` on views of placed slices, bumps of both rails on one
       50 um lattice (trial, drop estimate only)
     - placement
     - n/a
     - n/a
     - n/a
     - n/a
     - not run
     - IR estimate 1.42% (VDD), 1.52% (VSS), against 1.13% and 1.12% for
       the earlier lattice
   * - N1
     - ``rlq_slice-n`` (B8), ``rlq_slice-e`` (B7) and ``rlq_top`` (T8) final netlists, scan shift and capture
     - GDS
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - pass, 20 chains, 0 errors
   * - N2
     - nine final netlists of B8, B7 and T8 together, memory BIST
     - GDS
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - pass, 80 macros clean, planted cell found
   * - W4
     - whole block, T8 with B8 and B7 final, earlier virus
     - GDS of T8, B8 and B7
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ratio 1.003 (top 0.787, slices 1.254)
   * - W5
     - whole block, T8 with B8 and B7 final, virus issuing in every ready cycle
     - GDS of T8, B8 and B7
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ratio 1.701 (top 1.593, slices 1.826)
   * - B9
     - ``rlq_slice-n`` and ``rlq_slice-e`` with the gated counters
     - north GDS and sign-off (fails on VDD drop 0.711%), east ECO route
     - +5.3 (north, sign-off); -18.1 (north), -33.7 (east), global route
     - 0.00 (north, sign-off)
     - +2.3 (north, sign-off); -18.1 (east, FF, global route)
     - 0
     - 0 (north, both variants' detailed route)
     - north 18,333 die, 4,274.8 cells
   * - T11
     - ``rlq_top`` on the views of B8 and B7, corner thinned out
     - final database (ten router iterations)
     - -137.0 (extracted), -23.2 (global route)
     - -21.96
     - -10.7 (SS), -22.7 (FF)
     - 0
     - 157
     - 153,600 with the slices
   * - T12a
     - ``rlq_top`` on the views of B8 and B7, late-register feeds, north pins moved, nets cut to 80 um
     - global route
     - -27.7 (global route estimate)
     - -0.15
     - +4.9 (SS), +4.2 (FF)
     - 9
     - not run
     - 53,578 cells
   * - T12b
     - T12a's tree, global route timed with the clock on M5, cuts kept through repair
     - global route
     - -15.9
     - -0.13
     - +4.8 (SS), +5.1 (FF)
     - 5
     - not run
     - 53,822 cells
   * - B9g
     - ``rlq_slice-n`` and ``rlq_slice-e`` of B9 with the ECO grid jumpers
     - sign-off: north SIGNOFF PASS, east fails on slack and port skew
     - +5.3 (north), -21.9 (east)
     - 0.00 (north), -0.11 (east)
     - +2.3 (north), -4.3 (east, FF)
     - 0
     - 0 (both)
     - 18,333 die, 4,274.8 (north) and 4,299.5 (east) cells
   * - T13
     - ``rlq_top`` on B9's views (east before its ECO)
     - detailed route, stopped in iteration 8
     - -45.0 (clock tree), -1.3 (global route)
     - -0.003 (global route)
     - +6.2 (SS), +4.9 (FF), global route
     - 0
     - 348 router violations after iteration 7, 322 at the notch corner
     - 54,706 cells

   * - B9h
     - ``rlq_slice-n`` and ``rlq_slice-e`` of B9g with the second ECO pass
       (clock balance at the gates, hold)
     - sign-off: north SIGNOFF PASS, east fails on FF hold
     - +5.1 (north), +0.2 (east)
     - 0.00 (both)
     - +2.6 (north), -5.8 (east, FF, 2 endpoints)
     - 0
     - 0 (both)
     - 18,333 die, 4,277.7 (north) and 4,325.9 (east) cells
   * - B9i
     - B9h with the third ECO pass (hold below 0 ps and the port skew
       limit itself)
     - sign-off: north SIGNOFF PASS, east open on FF hold
     - +5.1 (north), +0.3 (east)
     - 0.00 (both)
     - +2.6 (north), -0.9 (east, FF, 1 endpoint)
     - 0
     - 0 (both)
     - 18,333 die, 4,326.0 (east) cells
   * - B9j
     - B9i with the clock-side threshold swaps (``eco3-clock``)
     - sign-off: SIGNOFF PASS on both
     - +5.3 (north), +0.3 (east)
     - 0.00 (both)
     - +3.8 (north), +2.4 (east, FF)
     - 0
     - 0 (both)
     - 18,333 die, 4,277.7 (north) and 4,326.0 (east) cells
   * - T14
     - ``rlq_top`` on B9g's views, with the notch corner guard
     - detailed route to its end (ten iterations) and fill
     - -0.1 (clock tree), -4.6 (global route)
     - -0.009 (global route)
     - +7.8 (SS), +4.8 (FF), global route
     - 0
     - 100 router violations after iteration 10, none within 6 um of the
       corner, 85 in the band along the notch's top edge west of it
     - 53,846 cells
   * - T15
     - ``rlq_top`` on B9j's views, with the padded band along the notch's
       top edge (flow of ``2377f54``)
     - detailed route, stopped after iteration 5
     - -28.7 (clock tree), -3.5 (global route)
     - -0.010 (global route)
     - +5.7 (SS), +5.1 (FF), global route
     - 0
     - 62 router violations after iteration 5 (T14: 318), none in the band,
       38 within 6 um of the corner
     - 54,677 cells
   * - T16
     - T15's placement with the fitted wire values, 60 um clock feeds, the
       spine registers clocked 80 ps late and the resets timed as in shift
     - detailed route and fill; first ECO with its route; second ECO with
       its route (final database); final flow reports; sign-off
     - -15.1 after extraction; +4.3 in func and mbist after the first ECO;
       +5.4 in func and mbist after the second (final flow reports)
     - -0.065 after extraction; 0.000 (final, func)
     - -38.9 (SS), -28.1 (FF) after extraction, at scan inputs; after the
       first ECO -2.2 (SS) in func and shift -19.1 (SS) at ``u_slice_7``'s
       scan inputs; after the second +6.1 (SS) and -0.7 (FF, one endpoint)
       in func and mbist, shift +6.1 (SS) and +4.4 (FF)
     - 0
     - 40 router violations after iteration 10, none in the band; the first
       ECO's route: 397 (kept clock wires read at their non-default
       spacing); the second's: 18 after iteration 10, 9 about a kept
       ingress clock net and 6 M3 markers at the grid's stacks
     - 55,116 cells; 55,264 after the second ECO
   * - B9r
     - B9j's flow rebuilt from an empty build folder
     - north: sign-off, SIGNOFF PASS; east: sign-off, SIGNOFF PASS
     - +5.3 (north), +0.3 (east)
     - 0.00
     - +3.8 (north, FF), +2.4 (east, FF)
     - 0
     - 0
     - both slices' figures equal B9j's
   * - T17
     - ``rlq_top`` of the current RTL and shared bump lattice, on north's
       final views and east's views before its second ECO (trial)
     - global route
     - -3.2
     - -0.006
     - -0.2 (SS), -3.6 (FF)
     - 0
     - not run
     - 53,879 cells
   * - T18
     - ``rlq_top`` of the current RTL and shared bump lattice, on both
       slices' final views (B9r)
     - detailed route; the ECO's repair session (its route unfinished)
     - -19.1 at global route; -3.9 after extraction; +5.2 after the ECO's
       swaps and delay cells, before their route
     - -0.167 at global route; -0.007 after extraction
     - +5.3 (SS), +5.0 (FF) at global route; -35.1 (SS), -25.5 (FF) after
       extraction; +4.2 (SS), +4.0 (FF) after the ECO's 207 delay cells,
       before their route
     - 8 after the last incremental global route (notch corner)
     - 61 router violations after iteration 10, 45 of them M3 markers
       against the grid's power stacks
     - 55,253 cells

Records:

* S1, P1, P2, P3: `Slice synthesis, the group count and placement <slice-first-placement.rst>`_
* T1: `First top placement <top-first-placement.rst>`_
* W1: `Virus to sustained power, first placed slice <power-ratio-first.rst>`_
* W2: `Virus to sustained power after clock gating and the new virus <power-ratio-second.rst>`_
* B1, B2: `First slice back-end pass <slice-first-backend.rst>`_
* T2: `Second top placement <top-second-placement.rst>`_
* B3, B4, X1: `First routed slices <slice-routed-first.rst>`_
* T3, T4: `First top clock tree and global route <top-first-backend.rst>`_
* W3: `Virus to sustained power on the final slices <power-ratio-final.rst>`_
* T5 to T7: `Top after the request and ingress changes <top-second-backend.rst>`_
* B5, B6: `Second slice pass: regfile straps and leaf buffers <slice-second-pass.rst>`_
* T8: `Top to GDS <top-routed-first.rst>`_
* B7, B8: `Slice metal ECO <slice-eco.rst>`_
* T9, T10: `Top with routed slice views and the new grid <top-routed-second.rst>`_
* G1 to G5: `Top grid for the bump sources <top-grid-second.rst>`_
* G6: `Top bumps on one shared lattice <top-bump-lattice.rst>`_
* N1 to N7: `Scan, memory BIST and reset checks on the netlists <netlist-sims.rst>`_
* W4, W5: `Virus to sustained power on the whole block <power-ratio-block.rst>`_
* B9: `Slices with the gated counters <slice-third-pass.rst>`_
* T11: `Top with the notch corner thinned out <top-routed-third.rst>`_
* T12a, T12b: `Top trials on the late-register feeds <top-trial-t12.rst>`_
* B9g: `Grid jumpers beside the slice macros <slice-grid-jumpers.rst>`_
* T13: `Top trial on B9's views <top-trial-t13.rst>`_
* B9h, B9i, B9j: `Second and third ECO passes: clock balance and hold <slice-clock-balance.rst>`_
* T14: `Top trial with the notch corner guard <top-trial-t14.rst>`_
* T15, T16: `Top on the final slice views <top-final-views.rst>`_
* B9r: `Slices rebuilt from an empty build folder <slice-rebuild.rst>`_
* T17: `Top trial on the current RTL and the shared bump lattice <top-trial-t17.rst>`_
* T18: `Top of the current RTL and the shared bump lattice <top-t18.rst>`_
* V1: `Mutant survivors: a better test and two proofs <mutant-survivors.rst>`_
