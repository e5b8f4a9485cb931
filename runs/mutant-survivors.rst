Mutant survivors: a better test and two proofs (V1)
===================================================

The sign-off's mutant check passed its bars at every level, with one
survivor in each slice draw and two in the top's draw. Each survivor needs
a test that catches it or a proof that no test can.

.. list-table::
   :header-rows: 1
   :widths: 55 10 35

   * - Survivor
     - Draw
     - Answer
   * - ``rlq_group_counters.sv:138``, ``freed_gid == i[7:0]`` stuck at 1,
       ``u_slice_3`` group 241
     - top
     - ``burst`` run, new group-free step
   * - ``rlq_clock_gate.sv:13``, ``~rst_n`` stuck at 0 in ``u_slice_2``'s
       group 12 block gate
     - top
     - proof, equivalent
   * - ``rlq_mbist.sv:86``, ``running`` stuck at 1 as the step condition,
       in the logic of ``checkerboard``
     - slices
     - proof, equivalent

Group counters
--------------

The ``burst`` run already freed one group while the others waited for
returns, but on one slice only, and the draw puts each mutant in one
instance. The run now starts by putting a one-line load in both groups of
every warp on every slice (all 128 blocks in use), returns half of every
second load, and frees warp 0's groups by a last beat and by the wake of a
mask-0 load while every other group still waits. With the mutant on one
group of one slice, that group loses its returns::

    BENCH FAIL cycle 3152: load 971 (slice 3 warp 60 dest 66 mask 0000007b) in group 1
    not complete 2000 cycles after the remaining returns were released (open on slice 3: 1)

The step failed the same way with the mutant on groups 12, 1 and 0 and on
other slices, and with ``wake_free_gid == i[7:0]`` stuck at 1 (line 139),
which only the wake step catches. These mutants were made by hand in a
copy of the RTL, not by the sign-off's draw. It adds about 0.5 s; the
twelve runs took 33 s together under load.

Proofs
------

``make proofs`` (``tests/proofs/run.sh``) runs SBY with ``abc pdr`` on a
miter of the RTL against a patched copy, with every output compared from
the cycle after a reset. Macro pins are compared only while they are
enabled (address while enabled, write data while writing), and the group
numbers only while their valid is high. Each proof also runs on a mutant of
the same logic that must fail, so that a vacuous miter would show.

========================================== ============ =================================
Patch                                      Verdict      Note
========================================== ============ =================================
``mbist/checkerboard.patch``               PASS (80 s)  any start after a reset
``mbist/enable.patch``                     FAIL         ``ram_enable`` stuck at 1
``counters/block_gate.patch``              PASS         4 warps, start of zeros
``counters/in_use.patch``                  FAIL         group 12's in-use bit not reset
========================================== ============ =================================

The BIST mutant steps ``checkerboard`` while idle, but every start resets it
and it reaches only the write data. The block gate mutant skips the capture
of a group's block during reset, and the block is read only while the group
is in use, which only an allocation sets, and that allocation loads the
block. On the full 64 warps, PDR had not finished after six minutes, so the
proof copy has 4 warps (16 group numbers, group 12 among them). Every group
is the same generate body, so the reduced proof stands for the full array
by that argument, not by a proof.

Sign-off's mutant check after the change
----------------------------------------

``signoff run signoff/rlq_top.toml --only mutants -j 2``::

    PASS  mutants      2 of 2 items passed, 1199 s
        all: 30 of 30 caught (1 others proved equivalent)
        control: 19 of 20 caught (1 others proved equivalent)
        note: survivor 105 (control): rtl/common/rlq_clock_gate.sv:13: '~rst_n' stuck at 0, ...

The slice draws (29 of 30 and 20 of 20 on both variants) ran before the new
bench step and keep survivor 33, which the proof answers.

Not done
--------

* The bench stops at its first failure under Verilator, since
  ``$error`` ends the run, so a run reports one failure only.
* A group's count is not cleared when the group is allocated. Groups are
  freed only at a count of zero, so no legal input shows it.
