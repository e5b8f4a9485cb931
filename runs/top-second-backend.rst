Top after the request and ingress changes
=========================================

Runs T5 to T7 took the top from synthesis with the RTL changes of review
rows L1 and L2: a two-entry request buffer per slice with a registered
ready, a pin register on both link return lanes, and 18 ingress entries.
All three used the views of the routed slices of runs B3 and B4, so that
the top's changes could be judged on their own.

======================== ============================= ================ ============
Stage                    Setup WNS / TNS at SS         Hold SS / FF     Hold buffers
======================== ============================= ================ ============
T4, global route         -258 ps / -135 ns             -83 / -26 ps     5,099
T5, placement (ideal)    -145 ps                       n/a              0
T5, clock tree, repaired -41 ps / -2.8 ns              -46 / -27 ps     6,246
T5, global route         -54 ps / -0.9 ns              -76 / -30 ps     7,070
T6, global route, setup  +0.3 ps                       n/a              5,590
  repaired
T7, clock tree, repaired -88 ps / -6.0 ns              +3.5 / +2.6 ps   5,304
T7, global route         -17 ps / -0.03 ns             +5.3 / +4.4 ps   5,689
======================== ============================= ================ ============

Hold figures of T7 leave out the SM inputs of the slices, which the repair
constraints skip (see below).

The request ready across slices and the link pins to the queue linking,
which made up the worst paths of T3 and T4, are gone. After placement the
worst paths ran from the crossbar's one-hot entry selects through the lane
AND-OR and the arm to the E2 registers of the far slices (``u_xbar_final_0``
and ``u_xbar_final_4``). The clock tree stage's setup repair brought them to
-41 ps.

Port strip overflow
-------------------

T5's global route overflowed 727 gcells before repair and 856 after it,
all in the east port strip beside ``u_slice_5`` and ``u_slice_6``::

    M2             1892249        141467            7.48%             2 /  0 / 189
    M3             2574757        267056           10.37%             0 /  2 / 409
    Total         11740929       1694507           14.43%             6 /  8 / 856
    [WARNING GRT-0115] Global routing finished with congestion.

Each slice's 406 SM pins sit on its outer edge within 42 um, with the top's
ports straight across a strip of 6.4 um. Global placement had put the port
buffers of ``u_slice_4`` within the pins' span, but those of ``u_slice_5``
spread up to 30 um past it, and those of ``u_slice_6`` 40 um, so their
wires ran along the strip, where only M3 and M5 run in that direction.
The hold buffers that repair added on the SM inputs went into the same
strip. Run T6, with repair kept off those nets, overflowed the same gcells
(756), which placed the cause in the buffers' placement.

Two changes followed. The flow now places each SM port buffer on the free
site nearest its pin before global placement, as it already did for the
link ports. Hold repair now skips the SM inputs of the slices, whose own
constraints keep that margin with a -80 ps minimum input delay (the slice
views of B3 and B4 still carry the old 20 ps, so these inputs stay short of
hold at the top until the slices are run again).

T6 also added setup repair on the global route's parasitics, left out
before because it could not move the structural paths of T3 and T4. It
took T6 from -151 ps to +0.3 ps at SS on the global route's parasitics::

    final |  7 |  60 | 11 | 0 | 3 | +0.0% | 0.333 | -8197.6 | 0.0 | 0 | u_crossbar.stay_select\[33\]$_SDFF_PN0_/D

T6's hold repair then spun on the SM inputs that it could no longer buffer
and was stopped.

Scan hold buffers
-----------------

Of T5's 6,246 hold buffers after the clock tree, 4,680 drive scan inputs
(``SDFHx1/SI``). The repair constraints leave ``scan_en`` free so that the
shift paths are repaired, and a scan link from a flip-flop's output to the
next one's scan input is a single wire, so it misses hold by the skew
between the two flip-flops. The top's register tree is delayed as a whole
to match the slices' insertion delay, and the chains are stitched by
location without regard to the clock-gate branches.

Run T7
------

T7 repeated placement with the port buffers at their pins and went on to
global route without overflow (M7 35%, M6 25%, M5 13% used)::

    Total         11740875       1658739           14.13%             0 /  0 /  0
    grt: final: setup WNS -17.2 ps TNS -32.3 ps at slow, hold WNS 5.3 ps at slow and 4.4 ps at fast, 48888 cells, 5689 hold buffers

The worst setup paths left are the ``sm_drn_ready`` inputs of ``u_slice_4``
and ``u_slice_5`` (-17 and -9 ps), which end in the slice views' own setup
arc. Those views come from B4, before the drain's skid select was taken off
``sm_drn_ready``. With the timing nearly met and no overflow, T7 went on to
detailed routing.

The clock tree of T7 shows a weakness for the next pass. The tree builder
leaves some leaf nets of the register tree hundreds of um long, and its own
net repair buffers them: ``u_req_merge_north.req_ready[0]`` sees its clock at
947 ps at SS against a mean of 686 ps, through 300 ps of wire buffers
(``wire24750`` to ``wire24752``) between a level-4 buffer and its leaf
buffer. Repair absorbs the skew with sizing and hold buffers, but a tree
that follows the L would need fewer of both.

Detailed route of T7
--------------------

Detailed routing ran with 8 threads and peaked at 27 GB. The violations fell
fast over the first iterations and then slowly, mostly M5 spacing and
end-of-line rules (the table is that of iteration 7)::

    iteration   0      1      2      3      4      5      6      7      8      9     10
    violations  21672  2856   1929   349    158    150    115    114    107    98     95

    Viol/Layer          M2     M3     V3     M4     M5     V5     M6
    EOL                  1      0      0      1     14      0      0
    Metal Spacing        1      6      0     17     37      0      4
    Short                2      2      1      3      5      1      3

The route was still converging after 10 iterations when this pass closed, so
T7 has no routed database, and fill, extraction, GDS and the top's sign-off
were not run. Where the M5 violations lie was not read, because the router
writes its marker report only at its end.

Not run: detailed routing of T5 and T6.
