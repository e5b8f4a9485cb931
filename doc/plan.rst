namibe-rlq design plan
======================

namibe-rlq is the remote-load return queue of one GPU scale-up endpoint. It is
built as eight slices of one RTL (``rlq_slice``) under a shared top
(``rlq_top``) in ASAP7, with a 943 ps core clock and 80 SRAM macros. Each slice
serves one SM pair and its 64 warps. The top connects the slices to the link
layer, which sits in the corner cut out of the top's L-shaped outline.

What you can see at the ports and registers is given in the interface
specification. This plan gives the structure behind it and derives its sizes
and margins. Figures marked as estimates rest on the typical-only SRAM views or
on the first outline, and are replaced by measured figures from the runs.

Normal operation
----------------

A warp presents a load on its SM pair's issue port. The slice holds the load in
its issue buffer until tagging can give it the lowest free group of the warp
and a free block of eight buffer slots. Tagging writes the load's descriptor
(destination, lane mask, block, warp) into the descriptor store and then emits
one line request per active line, one per cycle. Each request adds 2 to the
group's counter. The top merges the requests of the four slices of each arm
round-robin, alternates between the two arms onto the link request port, and
adds the slice number.

The link answers each request with two 128-bit returns, one per half line, in
any order. The top takes up to two returns per cycle into its ingress buffer,
and the crossbar sends up to two of them per cycle to two different slices. In
the slice, a return decrements its group's counter and is written into the
return buffer at the slot named by its tag. When the count is zero and the
group's last request has been sent, the group is complete.

The drain then reads the group's lines in line order and presents one 256-bit
beat per active line to the SM. The warp's wake pulse goes out in the first
cycle of the first beat. When the SM takes the last beat, the group and its
block are free again.

One link request gives two returns, so one request per cycle on the request
port balances two returns per cycle on the return port. You can expect two
returns per cycle as long as the returns spread over at least two slices, and
a wake seven cycles after a group's last return is accepted at the link port.

Units
-----

Slice
~~~~~

The slice RTL is split into one module per unit, all under ``rtl/slice/``.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Unit
     - Module
     - Job
   * - Integration
     - ``rlq_slice``
     - Return input register (E3), BIST sequencing, wiring of the units
   * - Floorplan variants
     - ``rlq_slice_n``, ``rlq_slice_e``
     - Plain wrappers with the slice's ports and one instance ``u_slice`` of
       ``rlq_slice``
   * - Issue and tagging
     - ``rlq_issue``
     - Issue buffer, group and block allocation, the two free-block bitmaps
       and the parity bit, request register
   * - Group counters
     - ``rlq_group_counters``
     - 64 x G counters with open and in-use bits, block of each group, drop
       decision, completion detection
   * - Completion set
     - ``rlq_completion``
     - Bitmap of completed groups, one bit per group, and the round-robin pick
   * - Drain
     - ``rlq_drain``
     - Drain control, skid FIFO, drain port and wake registers
   * - Return buffer
     - ``rlq_return_buffer``
     - Four banks of two ``rlq_ram_256x64``, write buffers, forwarding, BIST
       select
   * - Descriptor store
     - ``rlq_descriptor_store``
     - Two ``rlq_regfile_128x64``, BIST select
   * - Memory BIST
     - ``rlq_mbist``
     - March C- controller for the ten macros

Top
~~~

The top's RTL is under ``rtl/top/``, with ``rlq_top`` as its integration.

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - Unit
     - Modules
     - Job
   * - Link return ingress
     - ``rlq_ingress``
     - Writes up to two returns per cycle into one 18-entry buffer with a
       queue per slice, and returns credits to the link
   * - Return crossbar
     - ``rlq_crossbar``, ``rlq_xbar_final``
     - Picks up to two waiting returns for two different slices each cycle.
       The final select and the E2 register of each slice sit in the spine
       beside that slice
   * - Request merge
     - ``rlq_req_merge_arm``, ``rlq_req_merge``
     - Buffers each slice's requests in two entries beside it, merges the
       four buffers of each arm round-robin, then alternates between the
       arms at the junction, and adds the slice field
   * - Register block
     - ``rlq_reg_port``, ``rlq_reg_port_core``, ``rlq_reg_block``
     - Four-phase register port on ``reg_clk``, synchronized into ``clk``.
       Holds ID, SCRATCH, BIST control and status, error counters
   * - Reset and test control
     - ``rlq_reset_ctrl``
     - Reset synchronizers for both clocks and the per-slice reset registers

Return pipeline
---------------

The pipeline has seven register edges from the link return pins to the SM
port. E0 to E2 are in the top, E3 to E6 in the slice. Cycle 0 is the cycle in
which the link presents the return, and edge E0 ends it. Each later edge ends
the next cycle.

.. list-table::
   :header-rows: 1
   :widths: 8 10 22 60

   * - Edge
     - Ends cycle
     - Place
     - Work
   * - E0
     - 0
     - Top, link return pins
     - Pin register of each lane (valid, data and tag).
   * - E1
     - 1
     - Top, junction
     - The return is written into the ingress buffer and linked into its
       slice's queue, and the crossbar registers its pick for cycle 2.
   * - E2
     - 2
     - Top, spine beside the slice
     - The picked return is read out of the buffer and crosses up to about
       500 um of spine into the E2 register beside the slice.
   * - E3
     - 3
     - Slice, spine pins
     - Return input register, loaded straight from the pins.
   * - E4
     - 4
     - Slice
     - In cycle 4 the counter and the block of the return's group are read
       and compared with ``slot[9:3]``, the drop decision is made and the new count
       is formed. At E4 the counter is written, the return enters its bank's
       write buffer, the completion flag is registered and the group's
       descriptor is read early.
   * - E5
     - 5
     - Slice
     - The drain takes the completed group straight from the early descriptor
       read and reads the first active line from both banks of its pair.
   * - E6
     - 6
     - Slice, SM pins
     - The drain port register and the wake register are loaded.

The crossbar forms each cycle's pick in the cycle before, from the queue state
that remains after that cycle's pop and from the valid and slice bits of both
lanes in the pin register. It registers the two winning slices and their head entries
as one-hot selects. A return that wins in the cycle after it arrives is also
held in an arrival register of its lane. In cycle 2 the lanes are then a
register, its fan-out and an AND-OR select over the 18 entries and the two
arrival registers, followed by the spine wire.

The wake is high at the SM port in cycle 7, so the uncontended latency is
seven cycles, the specification's limit. The pin register E0 takes the cycle
that was kept as margin, because the link's 380 ps input delay left too
little of the cycle for the buffer's allocation and queue linking (review
row L2). The cases below are contention. They add cycles, and the
seven-cycle limit does not cover them.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Effect
   * - Two returns for one slice in one cycle
     - Lane 1's return reaches the slice one cycle after lane 0's.
   * - The drain uses the descriptor read port at E4
     - The group waits in the completion set and the drain reads its
       descriptor when it picks it.
   * - The drain is busy with another group
     - The group waits in the completion set until the drain is free.
   * - A write buffer of the pair is full
     - The drain read waits one cycle while the banks write.
   * - ``sm_drn_ready`` is low
     - Beats wait, and so does the first beat of the next group. The wake goes
       out with that first beat and does not wait for ready itself.

Memories
--------

Macros
~~~~~~

Every slice has ten macros, all instantiated through the wrappers in
``rtl/common/``. The instance names are fixed, because the testbench plants
faults by name.

.. list-table::
   :header-rows: 1
   :widths: 24 22 20 34

   * - Instances
     - Wrapper and kit macro
     - Size (um)
     - Contents and ``bist_fail`` bit
   * - ``u_buffer_ram_0`` to ``u_buffer_ram_7``
     - ``rlq_ram_256x64``, ``fakeram_256x64``
     - 16.72 x 42.0
     - Macro *i* is word *i* mod 2 of bank *i* / 2. Word 0 holds bits 63:0 of
       the bank and word 1 bits 127:64. Fail bit *i*.
   * - ``u_desc_ram_0``, ``u_desc_ram_1``
     - ``rlq_regfile_128x64``, ``fakeregfile_128x64``
     - 8.36 x 33.6
     - The descriptor of group ``gid`` is in macro ``gid[0]``, row
       ``gid[7:1]``. Fail bit 8 + *d* for ``u_desc_ram_d``.

The descriptor word uses 53 of its 64 bits, ``{dest[7:0], mask[31:0],
block[6:0], warp[5:0]}``, and the rest is written as 0. The group id is
``gid = {warp[5:0], group[1:0]}``. Both descriptor macros are used at every G.

Both kit views are typical only. Their 218 ps access time carries a 10%
derate at every corner, and every timing figure that depends on it is an
estimate.

Bank and block maps
~~~~~~~~~~~~~~~~~~~

A slot is ``{block[6:0], line[1:0], half}``. It is mapped to a bank and an
entry as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Field
     - Definition
   * - Bank pair
     - ``line[0] ^ block[0]``
   * - Bank
     - ``{pair, half}``, 0 to 3
   * - Bank entry
     - ``{block[6:0], line[1]}``, 256 entries, the same in both macros of the
       bank

The two halves of a line land in the two banks of one pair at the same entry,
so one read of both banks gives the whole 256-bit line. The map is one to one,
because ``block`` and ``line[1]`` come back from the entry, ``half`` from the
bank, and ``line[0]`` from the pair and ``block[0]``.

Tagging hands out blocks with alternating parity. A parity bit toggles at
every block allocation, and tagging takes the lowest free block of that
parity, or of the other parity when none is free. The table shows where the
lines of a load go.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Mask
     - Active lines
     - Pairs, even block
     - Pairs, odd block
   * - ``0x000000FF``
     - 0
     - 0
     - 1
   * - ``0x00FF00FF``
     - 0, 2
     - 0, 0
     - 1, 1
   * - ``0xFF00FF00``
     - 1, 3
     - 1, 1
     - 0, 0
   * - ``0xFFFFFFFF``
     - 0, 1, 2, 3
     - 0, 1, 0, 1
     - 1, 0, 1, 0

Consecutive loads get blocks of opposite parity, so consecutive one-line loads
use opposite pairs. While the drain reads one load's line from one pair, the
returns of the next load are written into the other. Without ``block[0]`` in
the map, every one-line load would use pair 0 and the drain would collide with
every return write.

Alternating ``{0, 2}`` and ``{1, 3}`` masks defeat the parity, because every
line of consecutive loads then lands in one pair. At one return per cycle that
pair must take one read every two cycles and one write per bank every two
cycles, which is its whole capacity. The write buffers and the full-buffer rule
below carry this case without loss, and the ``+test=oneline`` run covers it.

Return buffer writes and reads
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every accepted return enters the write buffer of its bank at E4. The RAM pins
never see the drop decision combinationally. A bank writes its oldest
write-buffer entry in any cycle in which the drain does not read its pair.

The drain may read a pair only when neither bank of the pair has a full write
buffer. Otherwise it waits that cycle and both banks write. A drain read
compares its entry with every write-buffer entry of the two banks and forwards
the youngest match in place of the RAM data. The RAM output is valid only in
the cycle after a read.

Queue depths
------------

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Queue
     - Depth
     - Reason
   * - Ingress buffer (top)
     - 18 returns
     - 2 returns per cycle over the 7-cycle credit loop need 14 credits. A
       whole 8-return load for one slice arrives at two per cycle and leaves
       at one per cycle, which leaves a backlog of 4. With the loop's credits
       alone, loads returned as runs for one slice at a time move only about
       1.6 returns per cycle. With 18 entries, runs of 8 move 2.0 returns
       per cycle at any link latency, but runs of mixed length (loads of 3
       and 4 lines) can fall to about 1.75 with the slowest link (review
       row L5).
   * - Issue buffer
     - 2 loads
     - ``sm_iss_ready`` comes from a register that cannot see
       ``sm_iss_valid``. The second entry takes the load that may arrive in
       the cycle in which the register decides.
   * - Write buffer
     - 2 per bank
     - With the full-buffer rule, a bank that is full does not receive a
       drain read in that cycle, so it writes one entry while at most one
       arrives, and it never overflows. Depth 2 is the smallest that lets the
       drain read a pair in a cycle in which a return arrives for it.
   * - Drain skid
     - Port register + 2
     - RAM data land one cycle after the read, and the read decision must not
       depend on ``sm_drn_ready`` combinationally. The two entries hold the
       read in flight and the read being issued when ``sm_drn_ready`` falls.
       A read is issued only when the port register, the skid and the reads
       in flight leave room.
   * - Completion set
     - 64 x G bits
     - One bit per group, so every group can be complete at once and a
       completion never stalls the return path. The drain picks round-robin.
       The order is free in the specification.
   * - Request register
     - 1 request
     - Holds ``req_valid`` and ``req_data`` until ``req_ready``.

The drain's descriptor read for the next group overlaps the last line of the
current group, so one-line loads drain at one beat per cycle.

Credit loop
~~~~~~~~~~~

A credit that the link uses in cycle 0 can be used again in cycle 4 at the
earliest and in cycle 7 with the slowest link that the contract allows.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Cycle
     - Step
   * - 0
     - Link send. The link presents a return against a credit, and E0
       registers it at the pins.
   * - 1
     - E1 writes the return into the ingress buffer.
   * - 2
     - Pick. The entry picked at E1 leaves the buffer at E2. The pick is a
       register, so the credit register is loaded from it at the same edge.
   * - 3
     - The credit is on ``link_rtn_credit``.
   * - 4 to 6
     - The link's own latency, from seeing the credit to presenting the next
       return with it, taken here at the contract's slowest, three cycles.
   * - 7
     - The link presents the next return against the same credit.

At two returns per cycle, 2 x 7 = 14 credits are in the loop at any time. The
ingress adds 4 entries for the backlog of a same-slice run, which gives 18. A
return in the pin register always finds a free entry, because the link
holds no more credits than there are free entries.

After reset the ingress returns its 18 credits two per cycle. Credits of freed
entries share the two bits with them, so until the reset credits are out a
freed entry's credit can wait some cycles.

A freed entry joins the free pool at E2 and the write pointers take it one
edge later. Its credit is on ``link_rtn_credit`` in cycle 3, so the link
cannot send against it before the pointers hold it.

Counter loop
~~~~~~~~~~~~

The group counter update is a one-cycle loop, because back-to-back returns to
one group cannot stall at full rate. In cycle 4 the loop reads the count of
the return's group through a 64G:1 select (128:1 at G = 2), subtracts 1 (or adds 1 when tagging
increments the same group in that cycle), checks the drop conditions and
decodes the write to one of 64G rows, which are written at E4. An increment of
2 from tagging for any other group applies in the same cycle. The loop starts
only from registers (the E3 register and the request register), and the drop
decision uses a 7-bit block register for each group, which tagging writes at
allocation and which is read through the same select as the counter. At G = 2
these 128 registers cost about 1,400 fewer cells than a table of the owning
group of each of the 128 blocks, which would be the cheaper choice at G = 4. A
counter holds 0 to 8 outstanding returns in 4 bits, plus the open and in-use
bits.

Group count G
-------------

G, the number of load groups per warp, is the one sizing parameter. It also
sets the loads in flight per warp. The plan started from G = 4. After the
first synthesis G was set to the value in 2 to 4 whose synthesized slice cell
count is nearest 22,000 cells, which is G = 2. The count excludes the hold buffers at the macro pins
and the spine repeaters, which come later. The placed counts are reported
beside it.

The RTL works at every G in 2 to 4. The tag's group field stays 2 bits, only
its low ``$clog2(G)`` bits are significant, and a return whose group field is
G or more is not in flight. The 128 blocks stay, so at G = 4 the 256 groups
share them and tagging stalls a load when no block is free. At G = 2 every
group can hold a block, and tagging waits only for a free group of the warp.

The counts below are from ORFS synthesis of ``rlq_slice_n`` at the slow corner
with LVT and SLVT cells, before scan insertion (run record "Slice synthesis and
the group count").

.. list-table::
   :header-rows: 1
   :widths: 10 18 24 24 24

   * - G
     - Groups per slice
     - Synthesized slice cells
     - Placed cells, ``rlq_slice_n``
     - Placed cells, ``rlq_slice_e``
   * - 2
     - 128
     - 22,624
     - 22,908 (run P2)
     - 22,859 (run P3)
   * - 3
     - 192
     - 27,291
     - not placed
     - not placed
   * - 4
     - 256
     - 32,424
     - 32,831 (run P1)
     - 32,647 (run P1, east)

Later RTL changes moved the synthesized count at G = 2 to 21,787 (a block
register per group) and 21,500 after clock gating, and placed north slices to
22,028 to 22,322 cells.

Timing
------

Cycle budget
~~~~~~~~~~~~

Setup is judged at SS (0.63 V, 100 C) with 5% derates on cells and nets, 10%
on the macros and 28 ps of setup uncertainty. Hold is judged at FF and SS with
8 ps.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Value
   * - Clock period
     - 943 ps
   * - Setup uncertainty
     - 28 ps
   * - Left for clock-to-output, logic, wire and setup
     - 915 ps
   * - Library delay that fits after the 5% late derate
     - about 871 ps
   * - SRAM access with 10% derate (estimate)
     - 218 x 1.10 = 240 ps
   * - SRAM setup and hold at the inputs with 10% derate (estimate)
     - 55 ps

.. list-table::
   :header-rows: 1
   :widths: 35 30 35

   * - Path
     - Budget at SS
     - Note
   * - Link input to the pin register E0
     - 943 - 380 - 28 = 535 ps
     - A flip-flop per pin at the notch edge, with one clock gate per lane
       for its data and tag.
   * - Pin register to the ingress buffer and the pick registers
     - 915 ps
     - Allocation, queue linking and the pick for the next cycle.
   * - Ingress buffer to E2
     - 915 ps
     - Select fan-out, 20:1 AND-OR and up to about 500 um of spine, buffered
       on M3 to M6.
   * - Counter loop
     - 915 ps
     - 64G:1 read (128:1 at G = 2), add, drop check, write decode.
   * - Early descriptor read to buffer address (E4 to E5)
     - 915 - 240 - 55 = 620 ps for logic and wire (estimate)
     - First active line, bank pair, address select.
   * - Buffer read to skid or port register (E5 to E6)
     - 915 - 240 = 675 ps for forwarding, pair select, wire and setup
       (estimate)
     - Nothing combinational runs from a macro output to a port.
   * - Drain or wake register to SM port
     - 943 - 470 - 28 = 445 ps
     - Slice and top wire included.
   * - Register port
     - 10 - 4 - 0.028 = 5.97 ns
     - On ``reg_clk``.
   * - Macro inputs, hold
     - 50 ps at every corner
     - Hold buffers go in the pin channels.

SLVT is held to at most 25% of cells. LVT is the first threshold and gives the
flip-flops and clock buffers.

Top port budgets
~~~~~~~~~~~~~~~~

The top's port budgets are the specification's. The external delay is the
time taken outside the block.

.. list-table::
   :header-rows: 1
   :widths: 30 16 18 36

   * - Ports
     - Clock
     - External delay
     - Inside the block
   * - ``link_rtn_``, ``link_req_``
     - ``clk``
     - 380 ps
     - 535 ps, registers at the pins
   * - ``smN_iss_``, ``smN_drn_``, ``smN_wake_``
     - ``clk``
     - 470 ps
     - 445 ps, slice and top together
   * - ``reg_``
     - ``reg_clk``
     - 4 ns
     - 5.97 ns
   * - ``scan_in``, ``scan_out`` (shift mode)
     - ``clk``, ``reg_clk``
     - 2.5 ns, a quarter of the shift period (this plan's choice)
     - 7.5 ns, shared between the route to a slice and the slice itself

``rst_n`` and ``reg_rst_n`` are asynchronous and reach only the first stage
of their reset synchronizers in func and mbist mode. Their paths are bounded
to one ``clk`` period without clock latency, and their hold checks are
dropped because the synchronizers own the timing. In shift mode the tester
drives them as ordinary inputs with the scan budget. ``test_mode`` is constant
in every mode.

Slice port budgets
~~~~~~~~~~~~~~~~~~

The slice port budgets are this plan's choice. Each gives the external delay
at the slice pin, and the slice keeps the rest of the 915 ps. Flat timing
across both levels checks them.

.. list-table::
   :header-rows: 1
   :widths: 30 10 12 48

   * - Ports
     - Dir
     - External
     - Reason
   * - ``rtn_valid``, ``rtn_data``, ``rtn_tag``
     - in
     - 250 ps
     - The E2 register sits in the spine beside the slice, so the top's part
       is one register, a short wire and the pin. The slice needs little,
       because E3 is loaded straight from the pins.
   * - ``rst_n``
     - in
     - 250 ps
     - The top's per-slice reset register sits beside the slice like E2. The
       slice keeps the rest for its reset buffer tree.
   * - ``req_valid``, ``req_data``, ``req_ready``
     - out, in
     - 300 ps
     - The arm's merge writes each slice's request into a two-entry buffer,
       and ``req_ready`` is a register of that buffer, low only while both
       entries are full. The buffers sit with the arm's round-robin pick
       toward the junction, so that a pop reaches its buffer in the cycle of
       the pick, and no path runs from one slice's request pins to another's
       (review rows L1 and L4). The request pins and the ready register are
       then up to about 500 um apart, which needs the longer wire budget.
   * - ``bist_start``, ``bist_busy``, ``bist_fail``, ``rtn_drop``
     - in, out
     - 300 ps
     - None of these is latency critical. The top registers them in the spine
       beside the slice and carries them to the register block over further
       register stages.
   * - ``sm_iss_*``, ``sm_drn_*``, ``sm_wake_*``
     - in, out
     - 500 ps
     - The top's 470 ps plus about 30 ps for the port buffer strip between
       the slice's SM edge and the top's outer edge. The slice keeps 415 ps,
       which holds its clock insertion delay and the registers at its pins.
   * - ``scan_in``, ``scan_out`` (shift mode)
     - in, out
     - 4 ns
     - The tester's 2.5 ns plus 1.5 ns for the route from the notch edge to
       the farthest slice. The slice keeps about 6 ns of the 10 ns shift
       period.
   * - ``scan_en``
     - in
     - 300 ps
     - Distributed from the top's test control like the BIST signals.

Floorplan
---------

Slice outline
~~~~~~~~~~~~~

The slice is a rectangle at 54% starting utilization, counting cells and
macros over the core.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Item
     - Area
   * - Buffer macros, 8 x 16.72 x 42.0 um
     - 5,618 um2
   * - Descriptor macros, 2 x 8.36 x 33.6 um
     - 562 um2
   * - Cells, about 22,000 at about 0.134 um2 (estimate)
     - about 2,950 um2
   * - Core at 54%, (6,180 + 2,950) / 0.54
     - about 16,900 um2, 130 x 130 um

The synthesized cell area replaces the estimate and sets the final size. At
RTL freeze the slice is a 135 um square, 18,222.6 um2 at 54% starting
utilization. The specification holds this outline as a goal on the die area,
between 18,000 and 18,450 um2, about 1% either way. Both variants have the
same outline, because they share one netlist. Routing uses M1 to M6.

Macros are placed on the core edge and are never rotated, only mirrored. The
kit macros have all their pins on the west edge in M4, so mirroring about the
vertical axis (MY) turns them to face east. The macros are mirrored in pairs
so that their pins face a shared pin channel, about 8 um wide, that is open to
placement and holds the hold buffers for the macro inputs (about five per
input). Every macro keeps a 2 um halo. The channel width is a first
estimate, set at the first placement.

Tagging, the counters and the return input register sit by the spine edge,
the drain and completion set by the SM edge, and the descriptor macros between
them.

North variant
~~~~~~~~~~~~~

``rlq_slice_n`` is placed as ``u_slice_0`` to ``u_slice_3`` in the north arm.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Placement
   * - Spine pins (``rtn_``, ``req_``, ``bist_``, ``scan_``, ``rst_n``,
       ``clk``)
     - South edge
   * - SM pins (``sm_iss_``, ``sm_drn_``, ``sm_wake_``)
     - North edge
   * - Bank pair 0 (``u_buffer_ram_0`` to ``_3``)
     - West edge, two columns of two. Bank 0 in the outer column (MY), bank 1
       in the inner column (R0), word 0 to the south.
   * - Bank pair 1 (``u_buffer_ram_4`` to ``_7``)
     - East edge, mirrored. Bank 3 in the outer column (R0), bank 2 in the
       inner column (MY), word 0 to the south.
   * - Pin channels
     - Vertical, between the two columns of each pair, open at the south end
       toward the return input and at the north end toward the drain.
   * - Descriptor macros
     - Middle of the core, a mirrored pair facing one channel.

Each pair takes about 41 x 86 um, which leaves a middle band of about 47 um
and strips of about 22 um at the spine and SM edges for the logic.

East variant
~~~~~~~~~~~~

``rlq_slice_e`` is placed as ``u_slice_4`` to ``u_slice_7`` in the east arm.
Its floorplan is the north variant's, transposed by hand, because a hardened
block cannot be turned by 90 degrees in ASAP7.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Placement
   * - Spine pins
     - West edge
   * - SM pins
     - East edge
   * - Bank pair 0 (``u_buffer_ram_0`` to ``_3``)
     - North edge, a row of four. Each bank's two macros face one channel,
       word 0 (MY) to the west and word 1 (R0) to the east.
   * - Bank pair 1 (``u_buffer_ram_4`` to ``_7``)
     - South edge, the same row.
   * - Pin channels
     - Vertical, one per bank, open toward the middle of the core.
   * - Descriptor macros
     - Middle of the core, a mirrored pair facing one channel.

Each row takes about 85 x 42 um. Because the macros are not rotated, the
channels here run across the data flow instead of along it.

Top
~~~

The top is an L-shaped outline around the link layer block, which holds the
lower-left corner of the bounding rectangle (the notch). The first estimate is
as follows.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Value
   * - Bounding box
     - 566 x 746 um
   * - Notch, lower left
     - 381 x 561 um
   * - Area
     - 566 x 746 - 381 x 561 = 208,495 um2, about 0.21 mm2
   * - Arm width
     - About 185 um: 50 um spine, 130 um slice and a port strip of a few um
   * - North arm, four slices and three channels
     - 4 x 130 + 3 x 12 = 556 um of 566 um
   * - East arm, four slices and three channels
     - 556 um of 561 um
   * - Channels between slices
     - Plain, as narrow as the placement grid and row halos allow, and never
       over 12 um

At RTL freeze the bounding box of the L is 424,570 um2: eight 135 um slices,
the 50 um spine and channels of at most 12 um. The specification holds the
top's die area to at most 430,000 um2, which leaves about 1% for the spine's
final width. The top's own logic is planned at 35,000 cells, its synthesized
count at RTL freeze. The first estimate of 12,000 cells left out the 16-entry
return ingress, the spine registers beside each slice and the request buffers.

The north arm runs across the full width. Slices ``u_slice_0`` to
``u_slice_3`` sit side by side in it, from west to east, with the spine below
them. ``u_slice_3`` is above the east arm. The east arm runs below the north
arm's east end, with ``u_slice_4`` to ``u_slice_7`` stacked from south to
north and the spine on their west. ``u_slice_7`` is next to the junction.
Every slice is placed in R0.

The spine is about 50 um wide and runs along both inner notch edges. The two
spines meet at the junction on the notch's inner corner, which holds the
ingress buffer, the crossbar pick, the last stage of the request merge and the
register block, spread some tens of um along each arm. Beside each slice, the
spine holds that slice's crossbar select and E2 register, its reset
register and the registers for its BIST and drop signals. Each arm's request
buffers, round-robin pick and arm register sit in its spine toward the
junction.

The two return lanes (about 300 wires) run the length of each arm, and each
slice's request bus (about 95 wires) runs from the slice to its arm's request
buffers. With scan, BIST and reset wires this is about 500 wires along most of
an arm and up to about 880 just outside the junction, where all four request
buses of the arm meet. Global routing of the top shows no overflow there. Horizontal runs use M4 and M6, vertical runs M3 and
M5, and M7 is left mostly to power.

Link return pins are on the horizontal inner notch edge and link request pins
on the vertical one, both next to the corner. The ``clk`` pin is on the
vertical notch edge beside the link request pins, followed by ``reg_``, reset
and test pins. The SM pins of each slice are on the outer edge next to it,
north for slices 0 to 3 and east for slices 4 to 7, behind the port strip.

Clocking and resets
-------------------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Clock
     - Structure
   * - ``clk``
     - 943 ps in func and mbist, 10 ns in shift. The top's tree starts at the
       ``clk`` pin by the junction and runs along both spines to each slice's
       ``clk`` pin at the middle of its spine edge. Each slice builds its own
       tree and publishes its insertion delay in its timing view. The top's
       tree delays its own flip-flops to match that insertion delay. The E2
       registers beside each slice are clocked 80 ps later at SS than the
       rest, because their select crosses up to 500 um of spine while their
       outputs reach the slice a few um away.
   * - ``reg_clk``
     - 10 ns in every mode, asynchronous to ``clk``. A small tree for the
       register port's ``reg_clk`` side only, near the ``reg_`` pins.

The SRAM clock pins hang on the register tree as ordinary sinks, balanced with
the flip-flops that drive and capture them. This keeps the 50 ps of macro
hold to the few buffers that the pin channels hold.

Clock gates are instantiated only through ``rlq_clock_gate``. The gate opens
on its enable or while the synchronized reset is active, so gated flip-flops
see the synchronous reset, and ``scan_en`` opens it in shift. Gates serve wide
register groups that load rarely: counter rows, group block registers,
write-buffer entries, skid entries, issue buffer entries, descriptor staging,
the completion set and its pick register, the free-block list and parity, the
tagged slots' group and block, the BIST controller and the captured group
registers. In the top they serve the ingress entries, the spine registers and
the merge registers. Of the slice's 4,713 flip-flops, 66 are clocked straight
from ``clk`` (run W2). A gate's enable comes from registers or shallow logic, because the
gate sits early in the tree and its enable has less time than a flip-flop's
data.

The group counters are gated in two levels, so that an idle warp's counters
draw no clock beyond its first gate. Each warp has a gate on ``clk`` that
opens when any port hits one of its groups, and the count and block gates of
those groups are clocked from it. The tree therefore reaches 64 warp gates
instead of 256 group gates, and a group gate toggles only in the cycles in
which its warp is hit. The warp enable is the OR of its groups' enables,
which adds one gate level to the group decode.

``rst_n`` passes through ``rlq_reset_sync`` (two stages) in the top and is
registered once more for each slice in the spine. Inside the slice it is
synchronous everywhere. ``reg_rst_n`` passes through its own ``rlq_reset_sync``
on ``reg_clk``, and through a third one on ``clk`` for the register port's
``clk`` side. That side is reset by ``reg_rst_n`` and not by ``rst_n``, so that
a transfer in progress survives a core reset and completes after it. With
``test_mode`` high every synchronizer is bypassed.

Every flip-flop has a synchronous reset or none, because no ASAP7 scan
flip-flop has an asynchronous one. Data registers whose valid bit is reset
have no reset.

The register port's four-phase request crosses into ``clk`` and its
acknowledge back into ``reg_clk`` through ``rlq_sync``. Address, write data
and read data are held by the protocol while they cross. Both the
synchronizer inputs and the held buses get a maximum delay of one ``clk``
period, measured on the data path only, instead of an asynchronous clock
group, so that a long wire on a held bus still shows in timing.

Power grid and IR drop
----------------------

.. list-table::
   :header-rows: 1
   :widths: 12 12 16 60

   * - Layer
     - Level
     - Direction
     - Use
   * - M1, M2
     - Both
     - Along the rows
     - Cell rails
   * - M5
     - Slice
     - Vertical
     - Straps over the core and over the macros' M4 supply stripes
   * - M6
     - Slice
     - Horizontal
     - Straps, which are the slice's supply pins
   * - M7
     - Top
     - Vertical
     - Straps over the whole L, landing on the slices' M6 and on the spine's
       rails. They are sparse in the spine, because every strap there takes
       M3 and M5 tracks that the vertical buses need, most of all at the
       junction.
   * - M8, M9
     - Top
     - Horizontal, vertical
     - Power mesh, no signals

Bumps sit on one 50 um lattice over the whole L, shared by both rails as a
checkerboard, so that the nearest neighbours of a bump, 50 um away, belong to
the other rail. The L holds 44 bumps of each rail. M9 carries both rails over the
whole L in alternating 2.0 um straps, so every pad lies over straps of both
rails, and its V9 array lands on those of its own rail. The IR analysis feeds
each rail at those landings.

The specification allows 3% per rail at 1.25 times the power-virus power,
which is 3 / 1.25 = 2.4% at the virus power. The drops of the two levels add,
so the limit is shared as below.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Share
     - Limit at 1.0 x virus
     - Reason
   * - Slice, from its M6 pins to its cells and macros
     - 0.6%
     - Short, dense paths from the rails to M5 and M6 over 130 um
   * - Top, from the bumps to the slice pins and top cells
     - 1.8%
     - Carries the whole L's current through M9, M8 and M7, with the densest
       load at the junction
   * - Total on the flat top with slices in place
     - 2.4%
     - The specification's limit

SRAM power for IR is estimated at 3.5 mW per ``fakeram_256x64`` and 2.5 mW per
``fakeregfile_128x64`` at full rate, 33 mW per slice.

Modes and scan
--------------

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 18 40

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - ``clk``
     - Timed
   * - ``func``
     - 0
     - 0
     - 943 ps
     - Every functional path, including the BIST select, which is registered
   * - ``shift``
     - 1
     - 1
     - 10 ns
     - Scan chains, ``scan_en``, both clocks at 10 ns
   * - ``mbist``
     - 0
     - 0
     - 943 ps
     - BIST controllers to and from the macros at speed

Every flip-flop is a scan flip-flop. Chains are stitched after synthesis (the
slice RTL ties ``scan_out`` to 0 and leaves ``scan_in`` unread).

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Level
     - Chains
     - Rule
   * - Slice
     - 8 on ``clk``
     - Top chains ``8N`` to ``8N+7`` for slice N
   * - Top, ``clk``
     - 3
     - Chains 64 to 66
   * - Top, ``reg_clk``
     - 1
     - Chain 67, the short chain (under 100 flip-flops)

Chains of one clock at one level are balanced within 5%. Each chain is on one
clock, never ends on a synchronizer's first stage, and has its own top-level
``scan_in`` and ``scan_out`` pin. A chain inverts at every scan cell with only
an inverted output, and the scan insertion report gives each chain's polarity.

Memory BIST
-----------

Each slice has its own controller, ``rlq_mbist``, started through the register
block (``BIST_START``, ``BIST_STATUS``, ``BIST_FAIL_N``).

1. A ``bist_start`` pulse raises ``bist_busy`` in the next cycle and stops issue.
2. The controller waits until the slice is idle: no group in use, issue buffer
   and request register empty, drain idle, write buffers empty. Loads already
   taken complete and drain first.
3. A registered select (``bist_active``) hands the macro wrapper inputs to the
   controller.
4. March C- runs on all ten macros in parallel at the ``clk`` rate, the RAMs
   over 256 words and the regfiles over 128 words, with all-0 and all-1 data.
   A RAM pass is 10 x 256 = 2,560 operations. A checkerboard pass can follow
   if it is cheap.
5. ``bist_fail`` holds one sticky bit per macro, cleared at start, and
   ``bist_busy`` falls.

``rst_n`` stops BIST and clears ``bist_fail``. Returns that arrive during BIST
find no group in flight and are dropped.

Power workloads
---------------

The top moves at most two returns and one request per cycle, so no workload
keeps every slice busy at once. Both workloads run at those limits on the same
netlist.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Workload
     - Definition
   * - Power virus (``+test=virus``)
     - Both return lanes every cycle, rotating over all slices so that every
       counter port, bank and drain is used: lane 0 carries a return for
       slice ``t mod 8`` and lane 1 one for slice ``(t + 4) mod 8`` in cycle
       ``t``. Each lane's data is complemented every cycle and the two lanes
       carry complementary patterns, so every slice also receives the
       complement of its previous return. Both halves of a line carry the same
       pattern, consecutive returns to a slice alternate between lines of
       opposite parity, and tags, warps, groups, destinations, lane masks and
       addresses alternate between complementary values, with all four lines
       of every load active. The request port is busy every
       cycle and the SM always ready. This is the sign-off power workload.
   * - Sustained (``+test=sustained``)
     - Two returns per cycle over random pairs of different slices with random
       data, SM always ready.

The virus must draw at least 1.3 times the sustained workload's standard-cell
power. Because both run at the same rates, the ratio comes from switching
density alone. It is first estimated on the first placed netlist and then
checked on the final netlist. The ratio is taken on one slice of each
variant (``u_slice_0`` and ``u_slice_4``) with that slice's final netlist
and parasitics in place, over 800 cycles of steady traffic at the typical
corner, macros excluded. Note that the random pairs of the sustained run
give a slice more or fewer returns than the virus's exact quarter within one
window, so the two variants' ratios differ by a few hundredths.

Verification
------------

Testbench runs
~~~~~~~~~~~~~~

The self-checking top-level testbench is written from the interface
specification by someone other than the RTL's author, and tests the slices
where they stand. Each run prints its progress and ends with ``BENCH PASS`` or
``BENCH FAIL``. The bench takes ``+period_ns=0.943`` for ``clk`` and runs
``reg_clk`` at 10 ns with a non-integer phase offset.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Run
     - What it shows
   * - ``+test=sustained``
     - Two returns per cycle over random slice pairs. Prints ``FIGURE
       returns_per_cycle``, which must be at least 2.0.
   * - ``+test=latency``
     - Single loads with nothing competing. Prints ``FIGURE
       wake_latency_cycles``, which must be at most 7.
   * - ``+test=virus``
     - The power virus, for activity.
   * - ``+test=random``
     - Partial and zero masks, drain and request back-pressure, crossbar
       collisions, out-of-order returns, lane placement.
   * - ``+test=oneline``
     - One-line and alternating two-line masks on two slices with SM
       back-pressure, throughput and data.
   * - ``+test=burst``
     - Loads returned as runs of 8 for one slice at a time, at two returns
       per cycle. The run starts with a one-line load in every group of every
       slice, and groups are freed by a last beat and by the wake of a load
       with mask 0 while all the others still wait for returns.
   * - ``+test=bist``
     - BIST on all 80 macros with a planted fault in ``u_buffer_ram_5`` of
       ``u_slice_3``, which must be the only failing macro.
   * - ``+test=bist_busy``
     - BIST start with loads in flight and a planted fault in
       ``u_desc_ram_1`` of ``u_slice_6``. Loads complete first and traffic
       resumes after.
   * - ``+test=regs``
     - Register map, bad tags of each drop reason, saturation and clear,
       access during BIST.
   * - ``+test=reset_core``
     - ``rst_n`` alone in mid-traffic, with an issue and a register access in
       the first cycle after it.
   * - ``+test=reset_reg``
     - ``reg_rst_n`` alone in mid-transfer, with an access in the first cycle
       after it.
   * - ``+test=reset_min``
     - Both resets at minimum length, alone and together, from a random state
       and in each cycle of a register transfer.

Protocol models
~~~~~~~~~~~~~~~

Two Murphi models are checked before the RTL, at the smallest size at which
requests collide. ``make model`` runs them outside CI.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Model
     - Checks
   * - The tag life-cycle model (``model/rlq_tags.m``)
     - Issue, tagging, requests, out-of-order returns, bad tags, completion,
       drain, wake, free and core reset as messages, with 2 warps, 2 groups
       per warp, 2 blocks and 2 lines per load. An unexpected message is an
       error.
   * - The pipeline model (``model/rlq_pipeline.m``)
     - The slice pipeline cycle by cycle with its counters, the block of
       each group, write buffers and completion set, and only the stalls and
       bypasses of this plan.

Both check ownership, data, order and deadlock. Each counterexample becomes a
directed test.

Project scripts
~~~~~~~~~~~~~~~

The sign-off command judges function, timing, layout and IR drop. The
project's own scripts cover the rest.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Script
     - Check
   * - Scan shift simulation
     - Shifts a pattern through every chain of the netlist, with each chain's
       polarity.
   * - Four-state reset simulation
     - Icarus, from an all-unknown state. No control output is unknown after
       reset.
   * - Flat timing
     - Both levels flat. Confirms the slice port budgets and the clock
       balance between top and slices.
   * - SLVT share
     - At most 25% of cells.
   * - Power ratio
     - Virus over sustained standard-cell power, at least 1.3.
   * - Utilization and channels
     - Slice starting utilization 54%, channels between slices at most 12 um.
   * - IR maps
     - Static IR maps per rail at virus power.
   * - Mutant proofs
     - SBY (``abc pdr``) shows that a mutant which no bench run can catch
       changes no output, with the macro pins compared only while enabled.
       Each proof also runs on a mutant of the same logic that must fail.

CI runs ``signoff run --only lock,design,bench``, the mutant proofs, the flow through global
placement with ``signoff run --early`` on every level, and a check of the
placed design against this floorplan and scan plan (utilization, keep-outs,
pin sides per variant, macro orientation, chains, routing layers).
``make signoff`` rebuilds every level to GDS and runs the sign-off and the
scripts above. It runs outside CI.

RTL freeze
----------

The RTL is frozen at the commit that added the slice request buffers, the
link pin registers and the 18-entry ingress (``f04c0b6``). These were the
last changes that the layout runs called for (review rows L1, L2 and the
drain's skid select). From here on, an RTL change needs a reason from a
report, a review or a failing test, written in its commit and in its run
record, and the review table gets a row for any change to the architecture.
