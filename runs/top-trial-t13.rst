Top trial on B9's views
=======================

Run T13 builds the top from synthesis with the committed flow of T12b
(commit ``b68cc6d``): the late-register feeds (review row L17), the north
SM pins moved off the M7 strap columns (L20), nets cut to 80 um (L21) and
the clock timed on M5 at global route. It is the first top on the slices of
the current RTL, and the first route of the flow since T11.

The views are not both final. The north views are those of B9's final
database, whose timing B9g keeps (the grid jumpers change no signal). The
east views were written from B9's routed east database before its ECO
(``5_3_fill.odb``), since the east ECO route was still running. Their pins
and outline are final, and their port timing is that of the routed slice
before repair. T13 is therefore a trial and not the top's final build.

Clock tree and global route
---------------------------

The power grid stage moved 333 of the 1,624 north pins off the strap
columns. The tree stage balanced the slices' feeds to the views' insertion
delays (244.3 ps north, 236.0 ps east at SS) and the top's registers to a
mean of 692.4 ps at SS, from 674.2 to 711.0 ps::

    cts: 78 late registers in 11 groups fed from the register tree's root, 32 idle tree buffers removed
    cts: after repair: setup WNS -45.0 ps TNS -1044.9 ps at slow, hold WNS 1.3 ps at slow and -3.5 ps at fast, 52964 cells, 5007 hold buffers
    grt: before repair: setup WNS -27.8 ps TNS -491.1 ps at slow, hold WNS 2.6 ps at slow and -2.8 ps at fast, 52964 cells, 5007 hold buffers
    grt: final: setup WNS -1.3 ps TNS -2.6 ps at slow, hold WNS 6.2 ps at slow and 4.9 ps at fast, 54706 cells, 5034 hold buffers

Global route ends without overflow on any layer (M7 at 35.7%, M6 at 26.1%).

=============================== ============================ ================= ========
Stage                           Setup WNS / TNS at SS        Hold SS / FF      Overflow
=============================== ============================ ================= ========
T12a, clock tree, repaired      -4.7 ps / -0.01 ns           +1.4 / +1.8 ps
T13, clock tree, repaired       -45.0 ps / -1.04 ns          +1.3 / -3.5 ps
T12b, global route, repaired    -15.9 ps / -0.13 ns          +4.8 / +5.1 ps    5
T13, global route, repaired     -1.3 ps / -0.003 ns          +6.2 / +4.9 ps    0
=============================== ============================ ================= ========

The worst path at the clock tree stage runs from a junction select register
into an E2 register beside ``u_slice_4``, as in T12. On that path the launch
clock comes at 746.9 ps and the capture clock at 644.8 ps, with 24.5 ps of
reconvergence credit. Both registers are clocked at about 695 ps at SS
without derates, so the gap is the 5% derates on the 450 ps of tree that the
two clocks do not share. The E2 registers have 300 to 530 ps of setup slack
on their paths into the slices, and 2.6 to 16 ps of FF hold there::

    E2 u_xbar_final_4: 151 regs, setup in -45.0, setup out 427.7, hold FF out 6.7

A step that clocks each E2 group later at its clock gate where its
registers miss setup, with one delay buffer more than the miss needs, was
tried on T13's placed database (trial T13u, not committed). After the clock
tree stage's first setup repair it delayed four of the eight groups::

    cts: u_xbar_final_0 registers clocked later by 3 delay buffers, setup -24.9 ps in and 304.0 ps out
    cts: u_xbar_final_4 registers clocked later by 5 delay buffers, setup -46.9 ps in and 427.3 ps out
    cts: after the E2 skew: setup WNS -35.0 ps TNS -252.3 ps at slow, hold WNS -112.7 ps at slow and -87.2 ps at fast, 47969 cells, 0 hold buffers

T13's stage ended at -45.0 ps and -1.04 ns after its hold repair, and the
trial stood at -35.0 ps and -0.25 ns before its own. The scan inputs of the
delayed registers then missed hold by up to 46 ps, which the hold repair
was padding when the session ended. The trial
did not reach the end of its clock tree stage, so its final figures are
not known.

Detailed route
--------------

The router ran on nine threads beside the east slice's ECO route. Its first
iteration alone took 70 minutes, with the machine's memory nearly full
(30.6 GB for the top, 13.8 GB for the slice). Violations after each
iteration, within 6 um of the notch's inner corner, and at the north edge
(y above 750 um), from the router's report of each iteration, against T11::

    T13          28604  5233  4063  656  437  394  358  348
    T13 corner          686   724  405  369  340  323  322
    T13 north edge        8     5    1    0    0    0    0
    T11          33852  4514  3496  665  331  233  199  180  177  172  157
    T11 corner          153   111   34   22   22   22   22   22   20   20

The north edge is clear. The power grid stage's pin move (review row L20)
took T11's 114 violations there down to single figures. The notch's inner
corner is congested again, with most markers in the 5 um bin at (370, 560)
um::

    by type after iteration 1: Short 1581, Lef58EolKeepOut 1578, Metal Spacing 1075, Lef58CutSpacingTable 596
    by layer after iteration 1: M3 1838, M4 1130, M2 744, M5 673, M6 385

The corner's partial blockages hold the rows there to 30% only during
global placement (31% and 18% after it). Every repair after that places
its buffers freely. In a 42 um box about the corner the global route
database of T13 holds 879 repair buffers (129 um2), against 558 (65 um2)
in T11. The other cells are much alike (ingress 607 against 662, hold
buffers 679 against 750). The cuts of nets to 80 um (review row L21) add
these buffers on the long nets that leave the junction, so the corner's
limit must hold through the later repairs, or the cuts must keep out of it.

From the fifth iteration on, nine in ten of the remaining violations lie
within 6 um of the corner, and the count there stopped falling (322 after
iteration 7). The route was stopped in its ninth iteration at the end of
the session, so it has no final count.

Not run: fill, the final database, extraction and sign-off of T13.
