============================================
Run: figures of the ports and registers text
============================================

*tormentil-sic ports and registers*, the specification and the integration
notes stated a wrong upstream buffer for sources at the carrier rate (about
95 samples, counted from the S SRAMs alone) and gave no figure in several
other places. The RTL was not changed. Each new figure was counted from the
RTL of release 1.2 (``rtl/`` with the patches of ``eco/block_gap/`` applied
in sorted order, the status reset patch of ``eco/status_reset`` included) and checked in a short
RTL simulation, or taken from the reference model where it is a property of
the arithmetic.

The simulations used a probe testbench kept outside the repository. It
instantiates ``tormentil`` with simple sources and sinks, drives the register
port and the TAP at 50 and 10 MHz, and reads BLOCKS, HOLD and the sequencer
state through hierarchical names. Each run was started on the simulator with
``+test=NAME``, at LANES = 1 unless stated. For LANES = 3 the probe used a
copy of ``tormentil.sv`` that passes LANES to the four ``rxlink``
instances, because the top's RTL leaves them at their default of one lane,
while a build with ``make LANES=3`` synthesizes both levels at three lanes.

The buffer at the carrier rate was measured with every reference and
receive source producing one sample every 25 ``clk`` cycles from the release
of ``rst_n`` into an unbounded queue, sending from it whenever ``tready`` was
high. The depth counts every produced sample not yet transferred, the one
offered on ``tdata`` included. The run covered 40 blocks, once with sinks
always ready and once with sinks taking one sample every 25 cycles. The
peaks were the same on all four references and on all four receive streams:

.. code-block:: text

   delivered block 4 at cycle 16010; queue peaks since the last line ref 105 105 105 105, rx 123 123 123 123
   delivered block 5 at cycle 19201; queue peaks since the last line ref 104 104 104 104, rx 122 122 122 122
   delivered block 39 at cycle 128001; queue peaks since the last line ref 104 104 104 104, rx 122 122 122 122

Both sink settings gave these lines. The receive streams need more than the
references because a receive half is held until J4 of its block ends.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - figure in the text
     - how it was confirmed
     - result
   * - upstream buffer at the carrier rate, about 125 (receive) and 105 (reference)
     - carrier run, 40 blocks, LANES = 1
     - blocks 5 to 39: 104 (reference) and 122 (receive), block 4: 105 and 123. LANES = 3 at both levels: 29 and 33. Top alone at three lanes: 68 and 87
   * - MU = 0 unstable, use 1 to 31
     - reference model and RTL, 16 blocks of the testbench's traffic (seed 1)
     - MU 0: +1.8 dB at block 1, +11.7 to +13.2 dB in blocks 10 to 15, weight parts at 2^31 in block 8 and in blocks 11 to 15. MU 1: -12.3 dB, MU 2: -10.6 dB at block 15. The RTL gave the same dB figure as the model in every block (MU 0 and 1)
   * - references sustain one sample a cycle
     - ``ref_in`` (round-robin grant, one write a cycle), back-to-back run
     - 16 blocks at back-to-back input: 8,127 cycles with one reference transfer, 32 with four, none with two or three. The excess over one a cycle was at most six samples, the room of the register slices
   * - at most six more samples after HOLD
     - ``err`` (at most four samples queued or in flight), output slice (two), two cycles from HOLD to the link
     - 5, 5, 5, 5 (sinks ready), 5, 6, 5, 6 (50%) and 6, 6, 6, 6 (15%) on ``out0`` to ``out3``
   * - ``tready`` low within seven ``clk`` cycles of the START load
     - START synchronizer, edge detector, HOLD, input slice, link edge registers
     - references low after the 4th ``clk`` edge, receive streams after the 6th, in each of three runs. Last fall 40.9 to 44.9 ns after the load, 90.9 to 94.9 ns after the falling ``tck`` edge in Update-DR
   * - START during the clear
     - ``mbist_ctl`` waits for idle, which needs both clears done
     - START loaded in the clear: HOLD at edge 286 after the release, link clear done at 514, test from 518, MBIST_STATUS 0x00000003
   * - block 0 due from the end of the clear
     - ``top_seq`` (``due``, ``stalled``)
     - no input data: the stall counter read 1,482 at edge 2,000, so it counts from edge 519
   * - block time at one and three lanes
     - back-to-back run, 16 blocks, mean of blocks 4 to 15
     - LANES 1: 3,139 to 3,141 and 3,184 to 3,185 in turn, mean 3,164.7. LANES 3 at both levels: 2,865 and 2,878, mean 2,871.5. Top alone at three lanes: 3,134
   * - ``reg_ack`` at the first or second edge after ``rst_n`` asserts
     - ``regif`` acknowledge synchronizer and ``core_up``
     - ``rst_n`` asserted at 120 offsets across a read, at two ``reg_clk`` phases: every completion at the first or second edge
   * - request served again after ``reg_rst_n``
     - ``regif`` port side
     - ``reg_req`` held through ``reg_rst_n`` during a write: the core applied the write twice
   * - ``scan_en`` 0 in function and memory BIST
     - the top's SDC
     - case analysis holds ``scan_en`` at 0 in ``func`` and ``bist``. Not simulated
   * - block start eight cycles after the last receive transfer
     - input slice, ``rx_in``, store write, status and edge registers, ``top_seq``
     - BLOCKS changed eight cycles after the last ``rx0`` transfer of each of blocks 0 to 3
   * - ``reg_ack`` within seven ``reg_clk`` cycles
     - ``regif`` synchronizers
     - 400 transfers: ``reg_ack`` rose at the 4th or 5th edge after the edge that raised ``reg_req``
   * - clear of 515 to 518 cycles
     - ``rst_sync``, 512-word weight clear in ``wunit``
     - receive ``tready`` high after the 515th edge after the release, references after the 517th. First transfers at the 516th and 518th

Some lines of the other runs:

.. code-block:: text

   input 0: first transfer at clk edge 518 after the release of rst_n
   input 4: first transfer at clk edge 516 after the release of rst_n
   top clear done after clk edge 194, link 0 clear_done after edge 514
   no data: stalls counter 1482 after clk edge 2000 from the release
   HOLD set at clk edge 286, test run from edge 518, link 0 clear_done at edge 514
   MBIST_STATUS 0x00000003
   tready at the load: 1 1 1 1 1 1 1 1; low after clk edge (counted from the START load): ref 4 4 4 4, rx 6 6 6 6
   HOLD set after clk edge 3 from the load; last tready falls 44.90 ns after the START load and 94.90 ns after the tck falling edge in Update-DR
   samples sent after HOLD: out0 6, out1 6, out2 6, out3 6
   reg_req to reg_ack: 5 to 6 reg_clk edges over 400 transfers
   reg_ack after reg_rst_n with reg_req still high; core writes of the one request: 2
   block 3: BLOCKS changes 8 clk edges after the edge of the last rx0 transfer of the block
   LANES 1: block 15 starts 3141 cycles after block 14
   LANES 3: block 15 starts 2865 cycles after block 14
   mu 0 block 15: output 13.2 dB against the receive streams, largest weight 2147483647, 1 of 8192 weight parts saturated
   RTL, MU 0, block 15: output 13.2 dB against the receive streams

The register acknowledge line counts the edges up to the one at which the
master sees ``reg_ack`` high, one more than the edge at which it rises.

Four statements proposed for the text differed from these runs. The
proposed buffer peaks at one lane (105 on a reference and 123 to 124 on a
receive stream from block 4 on) are one sample above these runs from block 5
on, which leaves the rounded figures of the text unchanged. The block time
at three lanes is about 2,870 cycles, not 3,130: 3,130 is what a simulation
of the top's RTL gives with LANES set at the top alone, since the links then
keep one lane. The same holds for the buffer figures at three lanes (68 and
87 with the top alone, against 69 and 88 proposed). The specification
therefore gives 2,870 and does not say that the schedule rather than the
engines sets the block time, because the links' engines move it by about
260 cycles. The reference inputs can take four samples in one cycle while
their slices have room, so the text says that together they sustain at most
one sample a cycle.

The bounds of seven cycles (``tready`` after the START load, and ``reg_ack``
after ``reg_req``) and the upper ends of the clear (516 and 518) come from
the RTL count with one more cycle for each synchronizer that resolves late.
The simulator does not model that case, so the runs showed ``tready`` low
after six edges, ``reg_ack`` after at most five and the clear ending at the
515th and 517th edge. The ``reg_ack`` bound of seven also allows for an
acknowledge of the previous transfer still leaving its synchronizer. No
finite buffer was simulated, so a buffer of 110 samples, which overflows by
these peaks, was not run. MU = 0 was run with one traffic seed. A START loaded
within two ``clk`` cycles of the release of ``rst_n`` is not seen, as for a
START raised during ``rst_n``. That case was read from ``mbist_ctl`` and not
simulated.

Samples after a memory BIST request, counted from the START load
=================================================================

The row "at most six more samples after HOLD" above counts from the ``clk``
edge that sets HOLD. The ports and registers text gave those six as the
samples that each output sends after a memory BIST request, and the same
paragraph counts the ``tready`` bound from the ``tck`` edge that loads START.
A reader therefore counts the six from that edge, and from there an output
can send more, since it goes on reading for the cycles that START takes to
become HOLD. The text now counts from the START load and gives the bound
from the RTL of release 1.3. The RTL did not change.

The count from the RTL, with E1 the first ``clk`` edge after the ``tck`` edge
that loads START:

- ``mbist_ctl``: the START synchronizer's first flop takes START at E1 and
  its second at E2; the edge detector sets HOLD at E3.
- ``link_bank`` registers HOLD at E4, and the link's edge register
  (``mbist_hold_q`` in ``rxlink``) at E5. From then on ``err`` asks its store
  for no further sample, so its last read can be granted at E5.
- ``err`` reads only while its queue of four has room for the samples in
  flight, and the output slice holds two. Streaming at one sample a cycle,
  four samples are past the store and one more is granted at each of E1 to
  E5: nine in all. A synchronizer that resolves a cycle late moves every step
  one edge later and allows a tenth.

Two checks outside the repository confirmed the count. A cycle model of
``err`` and the output slice, written from the RTL, searched every state that
they reach from reset under every pattern of store grants and sink ``tready``
and found at most 9 transfers after the START load with the link's hold
register set at E5, and 10 with it set at E6. A short simulation of the RTL
modules ``mbist_ctl``, ``err`` and ``axis_slice``, with a two-stage register
standing in for ``link_bank`` and the link's edge register, every store
request granted and the sink always ready, loaded START at eight phases
across the ``clk`` period and counted 9 transfers each time, and 10 with
START delayed by one ``clk`` cycle to stand in for a late synchronizer (the
simulator does not model metastability). The full top was not simulated for
this count. The ``tready`` bound of seven cycles was not revisited.
