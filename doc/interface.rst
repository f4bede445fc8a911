=================================
tormentil-sic ports and registers
=================================

The canceller ``tormentil`` receives four transmit references and four
receive streams and sends four cancelled streams, all as AXI4-Stream in the
core clock ``clk``. Link i (``u_link0`` to ``u_link3``) takes receive stream
``rx<i>`` and sends ``out<i>``. You configure the canceller through a register
port in ``reg_clk`` and run memory BIST through an IEEE 1149.1 TAP in ``tck``.
The three clocks are asynchronous to each other, and each has its own
active-low reset.

The values of the cancelled samples follow *tormentil-sic: specification and
plan*, section Signal processing.

Ports
=====

In the table, j and i run from 0 to 3. In shift and capture every clock runs
at 25 MHz from its port, and the scan ports are timed against those clocks.

=================  ===  =====  =========  ==========================================
port               dir  width  clock      meaning
=================  ===  =====  =========  ==========================================
clk                in   1                 core clock, 125 MHz
rst_n              in   1      async      core reset, active low
ref<j>_tdata       in   32     clk        sample of reference j
ref<j>_tvalid      in   1      clk        reference j sample valid
ref<j>_tready      out  1      clk        ready for a reference j sample
rx<i>_tdata        in   32     clk        receive sample of link i
rx<i>_tvalid       in   1      clk        receive sample valid
rx<i>_tready       out  1      clk        ready for a receive sample
out<i>_tdata       out  32     clk        cancelled sample of link i
out<i>_tvalid      out  1      clk        cancelled sample valid
out<i>_tready      in   1      clk        ready for a cancelled sample
reg_clk            in   1                 register port clock, 50 MHz
reg_rst_n          in   1      async      register port reset, active low
reg_req            in   1      reg_clk    request
reg_we             in   1      reg_clk    1 for a write, 0 for a read
reg_addr           in   12     reg_clk    byte address
reg_wdata          in   32     reg_clk    write data
reg_ack            out  1      reg_clk    acknowledge
reg_rdata          out  32     reg_clk    read data, valid while ``reg_ack`` is high
tck                in   1                 TAP clock, 10 MHz
trst_n             in   1      async      TAP reset, active low
tms                in   1      tck        TAP mode select
tdi                in   1      tck        TAP data in
tdo                out  1      tck        TAP data out
test_mode          in   1      static     1 in scan shift and capture
scan_en            in   1      shift      1 to shift, 0 to capture and outside test
scan_in            in   16     shift      scan chain inputs
scan_out           out  16     shift      scan chain outputs
=================  ===  =====  =========  ==========================================

Streams
=======

Format and blocks
-----------------

Every stream carries one complex sample per transfer, with 16-bit signed I in
``tdata[15:0]`` and Q in ``tdata[31:16]``. A transfer takes place in a ``clk``
cycle in which ``tvalid`` and ``tready`` are both high. The streams have no
``tlast``.

The canceller works on blocks of 128 samples. On every stream the first 128
samples transferred after ``rst_n`` form block 0, the next 128 block 1, and so
on. This count is the only alignment between the eight input streams, so a
source that drops or repeats a sample shifts every later block of its stream.
Link i sends the 128 cancelled samples of block b on ``out<i>`` in time order,
after those of block b-1.

Block start
-----------

A block starts when all of the following hold:

- all eight inputs (four references, four receive streams) have delivered it
- every link has a free half of its output buffer
- the clear after reset has ended and no memory BIST is requested
- CTRL.RUN is set
- the top has transformed the block's references, and the normalized pass of
  the previous block has ended

One stalled stream therefore stalls every link. STALLS counts the cycles in
which a block was due but a stream had not delivered it or an output had no
room. A block that waits only for a receive input starts eight ``clk``
cycles after that input's last transfer of the block, as BLOCKS shows it, or
later while that link is still busy with the block before.

When an input accepts data
--------------------------

An input holds ``tready`` low in each of these cases:

- while ``rst_n`` is asserted, and during the clear that follows it, on every
  input (``tready`` rises 515 to 518 ``clk`` cycles after ``rst_n`` rises)
- from a memory BIST request until the next ``rst_n``, on every input
- while its own buffer is full

The four reference inputs share one write port, so together they sustain at
most one sample a cycle.

Each input buffers two blocks, the oldest one still in use and the next one.
When both are present the input lowers ``tready`` until the older block frees
its half. The cycle in which that happens depends on the block schedule, so a
source must follow ``tready`` and must not expect a fixed pattern.

The block time of 3,200 cycles holds for sources that deliver a block at up
to one sample a cycle once ``tready`` rises. A source fixed at the carrier
rate (one sample every 25 cycles) sees ``tready`` low for part of every
block and needs an upstream buffer of about 125 samples on a receive stream
and 105 on a reference to keep its rate.

An output raises ``tvalid`` once samples of a block are ready and holds each
sample until it is transferred. It withdraws a presented sample only when
``rst_n`` asserts. Each output buffers two blocks, and a sink that takes
samples slowly delays the start of later blocks on every link.

Register port
=============

Handshake
---------

The register port is a four-phase request and acknowledge handshake. Every
port signal is sampled and driven on the rising edge of ``reg_clk``.

=====  ============================================  =====================================
phase  master                                        canceller
=====  ============================================  =====================================
1      drives ``reg_addr``, ``reg_we`` and
       ``reg_wdata``, then raises ``reg_req``
2      holds all four                                raises ``reg_ack``, with ``reg_rdata``
                                                     valid for a read
3      lowers ``reg_req``
4      waits                                         lowers ``reg_ack``
=====  ============================================  =====================================

The master may start the next request once ``reg_ack`` is low. ``reg_ack``
rises a varying number of ``reg_clk`` cycles after ``reg_req``, because the
request is synchronized into ``clk`` and the acknowledge back into
``reg_clk``. At the rated clocks, and outside the resets, it rises at most
seven ``reg_clk`` cycles after ``reg_req``. Address, write data and read data
cross in held registers, so no bit of a transfer changes while the other clock
samples it.

Registers
---------

Addresses are byte addresses of 32-bit registers. The register file is in the
``clk`` domain and is reset by ``rst_n`` only, so ``reg_rst_n`` leaves every
value in place.

.. list-table::
   :header-rows: 1
   :widths: 8 10 7 12 63

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 0x544F5231
     - identification
   * - 0x004
     - CTRL
     - RW
     - 0x3
     - bit 0 RUN (start blocks), bit 1 ADAPT (update weights)
   * - 0x008
     - MU
     - RW
     - 3
     - bits 4:0 step shift mu, use 1 to 31 (0 makes the update unstable)
   * - 0x00C
     - ALPHA
     - RW
     - 3
     - bits 3:0 power smoothing shift a
   * - 0x010
     - DELTA
     - RW
     - 256
     - bits 31:0 regularization delta (a write of 0 stores 1)
   * - 0x020
     - STATUS
     - RO
     - 0
     - bit 0 READY (clear done, no BIST held), bit 1 HOLD (memory BIST
       requested), bit 2 BIST_DONE
   * - 0x024
     - BLOCKS
     - RO
     - 0
     - blocks started since reset
   * - 0x028
     - STALLS
     - RO
     - 0
     - cycles in which a block was due but a stream had not delivered it or
       an output had no room
   * - 0x02C
     - BLOCK_GAP
     - RO, write clears
     - 0
     - bits 15:0 longest interval between two block starts, in ``clk``
       cycles, saturating at 65,535 (below)

Every other address, including one whose bits 1:0 are not zero, reads as zero
and ignores writes. A write to a read-only register is ignored, except that
any write to BLOCK_GAP clears it. CTRL, MU, ALPHA and DELTA are sampled when
a block starts and hold for the whole block, power update included.

Block interval
--------------

BLOCK_GAP shows how close the canceller runs to its block time in the
system. A block start, for this register, is the ``clk`` cycle in which
BLOCKS first shows its new value. An interval runs from one block start to
the next, so starts in cycles t0 and t1 give an interval of t1 - t0 cycles.
The register file records an interval at its second start, and BLOCK_GAP
keeps the longest one recorded. An interval longer than 65,535 cycles is
recorded as 65,535.

An interval is recorded only if CTRL.RUN reads 1 and STATUS.HOLD reads 0 in
every ``clk`` cycle from its first start to its second, both included. A
start in a cycle in which RUN is 0 or HOLD is 1 begins no interval, so the
first start after RUN returns to 1 begins a new one. Stall cycles count,
because a stall only delays the next start.

``rst_n`` clears BLOCK_GAP, and so does a write of any value to 0x02C.
``reg_rst_n`` and ``trst_n`` leave it as it is. After ``rst_n``, BLOCK_GAP
reads 0 until the second block start records the first interval. After a
write, it reads 0 until the next start that ends a counted interval, which
can be the first start after the write. Bits 31:16 always read 0.

Test access port
================

The TAP follows IEEE 1149.1 with a 4-bit instruction register. Test-Logic-Reset
loads IDCODE.

============  ====  =========  ==========================================================
instruction   code  DR length  data register
============  ====  =========  ==========================================================
IDCODE        0x1   32         0x27AE1001: version 2 (bits 31:28), part 0x7AE1 (27:12),
                               manufacturer 0x000 (11:1), bit 0 set
MBIST_CTRL    0x8   1          START, loaded at Update-DR, cleared by ``trst_n`` and
                               Test-Logic-Reset
MBIST_STATUS  0x9   32         test status and fail bits, below
BYPASS        0xF   1          selected by this and every other code
============  ====  =========  ==========================================================

A fail bit is 1 when its SRAM failed. The link fields repeat for each link.

======  ==========================================================
bits    MBIST_STATUS field
======  ==========================================================
0       DONE
1       PASS
7:2     top ``u_smem0``, ``u_smem1``, ``u_tmem0`` to ``u_tmem3``
13:8    ``u_link0`` ``u_wmem0``, ``u_wmem1``, ``u_tmem0`` to ``u_tmem3``
19:14   ``u_link1``, in the same order
25:20   ``u_link2``, in the same order
31:26   ``u_link3``, in the same order
======  ==========================================================

Within each field the SRAMs are listed from the lowest bit up, so bit 2 is
``u_smem0`` and bit 8 is ``u_wmem0`` of ``u_link0``. PASS and the fail bits
are valid once DONE reads 1.

Memory BIST
===========

You run March C- on all 30 SRAMs at once through the TAP:

1. Make sure START is 0. Either select MBIST_CTRL and shift in 0 through
   Update-DR, or reset the TAP (``trst_n`` or Test-Logic-Reset).
2. Select MBIST_CTRL, shift in 1 and pass Update-DR. The rising edge of START,
   seen in the ``clk`` domain, requests the test.
3. Select MBIST_STATUS and shift out its 32 bits, repeating until DONE is 1.
4. Read PASS and the fail bits.
5. Assert ``rst_n`` before the canceller carries traffic again.

The request sets STATUS.HOLD. Every input lowers ``tready`` within seven
``clk`` cycles of the ``tck`` edge that loads START (the rising edge that
leaves Update-DR), the top starts no further block (one whose start was
decided in the cycle in which HOLD is set still starts, up to two cycles
later), and each output sends at most nine more samples after the ``tck``
edge that loads START, ten if the START synchronizer resolves a ``clk`` cycle
late. These are the samples that it has read from its SRAM before HOLD
reaches its link. The output then keeps ``tvalid`` low until ``rst_n``. The
rest of each output buffer is discarded, and the test does not wait for
``out<i>_tready``. When the top and every link are idle, the five engines
run the test together. DONE, PASS and the fail bits then hold until
``rst_n``, and STATUS.BIST_DONE shows DONE to the register port.

From the Update-DR of step 2 to the first status read that shows DONE, the
test must take fewer than 40,000 ``clk`` cycles. The testbench reports this
time as ``mbist_cycles``.

The test destroys the SRAM contents. The reset of step 5 clears DONE, PASS
and the fail bits, then clears the weights, the bin power and the reference
history before any input accepts data.

Resets
======

Each reset asserts asynchronously and is released through a synchronizer in
its own domain. No port accepts a transfer while the logic behind it is in
reset. The handshake synchronizers of the register port are cleared by both
``rst_n`` and ``reg_rst_n``, each passed through a two-flop synchronizer into
the other domain. The minimum lengths cover those synchronizers. The three
resets are independent, and you can assert and release them in any order.

.. list-table::
   :header-rows: 1
   :widths: 12 56 32

   * - reset
     - what it does alone
     - minimum length
   * - ``rst_n``
     - Resets the datapath, the register file and the BIST state, then clears
       the weights, the bin power and the reference history (515 to 518
       ``clk`` cycles) with every input ``tready`` low. A register request
       pending at the port is held and served after the reset ends.
     - 80 ns (ten ``clk`` cycles, four ``reg_clk`` cycles)
   * - ``reg_rst_n``
     - Resets the port side of the register handshake. A request that the
       core has taken completes in the core, and one that it has not taken
       is dropped.
     - 80 ns (four ``reg_clk`` cycles, ten ``clk`` cycles)
   * - ``trst_n``
     - Resets the TAP and clears START. A test in progress runs on.
     - 200 ns (two ``tck`` cycles)

When requests meet
==================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - Register write during a block
     - CTRL, MU, ALPHA and DELTA take the new value at the next block start.
       The block in progress keeps the old values. A write that reaches the
       register file in the cycle in which a block starts may apply to that
       block or the next one, and the order is free.
   * - CTRL.RUN cleared
     - The block in progress completes and sends its samples. No further
       block starts, and the inputs accept data until their buffers are full.
   * - Write and read of one register
     - The port serves one transfer at a time, in the order of the master. A
       read that follows the acknowledge of a write returns the written
       value (1 for a write of 0 to DELTA). A write to BLOCK_GAP clears it,
       so a read that follows returns 0 or an interval recorded since the
       write. A read of BLOCKS or STALLS returns the value of one ``clk``
       cycle, never a mix of two.
   * - ``rst_n`` during a register transfer
     - The request is held and served after ``rst_n`` ends. A write then
       takes effect after the reset values are loaded, and a read returns
       the value after reset. A request whose acknowledge is already on its
       way to the port when ``rst_n`` asserts (``reg_ack`` then rises at the
       first or second ``reg_clk`` edge after ``rst_n`` asserts) completes
       instead. Its write landed before the reset, so a read-back shows the
       reset value.
   * - ``reg_rst_n`` during a register transfer
     - ``reg_ack`` is low while the port side is in reset. A request that
       the core has taken completes in the core, whole, and one that it has
       not taken is dropped. You can read the register back to find out
       which happened. The master lowers ``reg_req`` while ``reg_rst_n`` is
       asserted, because a request still raised after it ends is served as
       a new one.
   * - ``rst_n`` and ``reg_rst_n`` overlapping
     - Every register holds its reset value afterwards, and no request
       issued before the resets completes.
   * - Access in the first cycle after a reset
     - A register request raised in the first ``reg_clk`` cycle after
       ``rst_n`` or ``reg_rst_n`` ends is served, and ``reg_ack`` rises once
       both sides of the handshake are out of reset. The inputs accept data
       only after the clear that follows ``rst_n``. The TAP follows ``tms``
       from the third rising edge of ``tck`` after ``trst_n`` ends, because
       its reset is released through a synchronizer.
   * - ``rst_n`` during a stream transfer
     - Every ``tready`` and ``tvalid`` falls as ``rst_n`` asserts, so a
       sample presented in that cycle is not transferred. Output samples not
       yet sent are lost. Block 0 starts again with the first sample
       accepted after the clear. ``reg_rst_n`` and ``trst_n`` do not affect
       the streams.
   * - Stalled stream
     - No block starts until every input has delivered it and every output
       has room, so every link stalls. The other inputs accept data until
       their buffers are full, and the other outputs send what they hold.
       STALLS counts the cycles of the stall.
   * - BLOCK_GAP write in the cycle of a block start
     - The write wins. BLOCK_GAP reads 0 afterwards, and the interval that
       ends at that start is not recorded. The interval that begins at that
       start is recorded at the next start as usual.
   * - BLOCK_GAP read in the cycle of a block start
     - The read returns the value before the start's interval is recorded.
       A read returns the value of one ``clk`` cycle, never a mix of two.
   * - BLOCK_GAP write during an interval
     - The interval in progress is still recorded at its second start,
       since it ends after the write.
   * - CTRL.RUN cleared, then set again
     - The interval in progress is not recorded. One block can still start
       up to two cycles after RUN first reads 0, and it begins no interval.
       The first start after RUN is set again begins a new interval, and
       BLOCK_GAP keeps its value throughout.
   * - Stalled stream or stalled output
     - The stall delays the next block start, and the interval that ends
       there includes every stall cycle. STALLS counts the stall, and
       BLOCK_GAP takes the interval if it is the longest recorded.
   * - Memory BIST requested, BLOCK_GAP
     - HOLD ends the interval in progress without recording it. One block
       can still start up to two cycles after HOLD first reads 1, and it
       begins no interval. No later block starts until ``rst_n``, which
       clears BLOCK_GAP.
   * - ``rst_n`` alone, BLOCK_GAP
     - BLOCK_GAP reads 0 after the reset. The first block after the clear
       begins a new interval, and the second records it.
   * - ``reg_rst_n`` or ``trst_n`` alone, BLOCK_GAP
     - BLOCK_GAP keeps its value and goes on recording. A read raised in
       the first ``reg_clk`` cycle after ``reg_rst_n`` ends returns it.
   * - Memory BIST requested during traffic
     - The inputs are held, and the block in progress completes. A block
       whose start was decided in the cycle in which HOLD is set still
       starts, up to two cycles later. No further block starts. Each output
       sends at most nine more samples after the ``tck`` edge that loads
       START, ten if the START synchronizer resolves a ``clk`` cycle late:
       those that it has read from its SRAM before HOLD reaches its link.
       It then keeps ``tvalid`` low until ``rst_n``, and the rest of its
       buffer is discarded. The test then runs, and ``rst_n`` is required before
       traffic resumes.
   * - Register access during memory BIST
     - The register port serves requests as usual. Values written during the
       test return to their reset values at the ``rst_n`` that follows it.
   * - START left high through a reset
     - The test does not start again. After ``rst_n`` the START synchronizer
       and edge detector leave reset at 1 and see no rising edge, and
       ``trst_n`` clears START without starting anything. To run the test
       again, load 0 and then 1 into START after ``rst_n``.
   * - START raised during ``rst_n``
     - The edge is not seen, because the START synchronizer is held at 1.
       Load 0 and then 1 after ``rst_n`` ends.
   * - START raised during the clear
     - HOLD is set, and the test starts once the clear has ended.
