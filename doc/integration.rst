================================
tormentil-sic integration notes
================================

The canceller is delivered as one hard block, ``tormentil``, in IHP SG13G2. Its
four receive-link partitions (``u_link0`` to ``u_link3``, west to east) sit in
a row along the south edge, and the top's own logic and SRAMs fill a band
along the north edge. The references enter from the north, the receive and
cancelled streams use the south edge, and the register port, the TAP and the
scan ports are on the west edge. The block is powered from the chip's
TopMetal2 rings through six taps per rail.

The behavior at the ports, the registers and the effect of each reset are
given in *tormentil-sic ports and registers*.

Outline
=======

The outline is a rectangle. Take its size, the pin positions and the position
of the keep-out from the LEF view. Signals inside the block
use Metal1 to TopMetal1, and TopMetal2 carries its power grid.

A keep-out of 200 x 200 um lies in the north band, beside ``u_smem1``, off
the center of the block. It holds no cell and no wire of the block on any
layer, and is left for the chip's thermal and process monitor.

Ports by edge
=============

In the table, i and j run from 0 to 3.

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - edge
     - ports
     - placement
   * - north
     - ``ref<j>_tdata``, ``ref<j>_tvalid``, ``ref<j>_tready``, ``clk``,
       ``rst_n``
     - ``clk`` and ``rst_n`` at the middle of the edge
   * - south
     - ``rx<i>_tdata``, ``rx<i>_tvalid``, ``rx<i>_tready``,
       ``out<i>_tdata``, ``out<i>_tvalid``, ``out<i>_tready``
     - each group below link i
   * - west
     - ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_we``, ``reg_addr``,
       ``reg_wdata``, ``reg_ack``, ``reg_rdata``
     - register port
   * - west
     - ``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo``
     - TAP
   * - west
     - ``test_mode``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - scan
   * - east
     - none
     -

The block's timing assumes that the chip takes the following share of each
period outside the block, with a minimum of zero. The budgets count from the
mean arrival of the clock at the block's port registers, and the Liberty view
gives that insertion delay, so balance the chip's clock tree against it. Every
port is assumed to be driven by an ``sg13g2_buf_4`` and loaded with 20 fF.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - ports
     - modes
     - input and output delay
   * - ``ref*``
     - every mode
     - 4.0 ns
   * - ``rx*``
     - every mode
     - 3.2 ns
   * - ``out*``
     - every mode
     - 3.6 ns
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``, ``reg_ack``,
       ``reg_rdata``
     - every mode
     - 8 ns
   * - ``tms``, ``tdi``, ``tdo``
     - every mode
     - 40% of the period
   * - ``scan_en``, ``scan_in``, ``scan_out``, ``test_mode``
     - shift, capture
     - 40% of the period

Clocks
======

=========  ======  ============  =================================================
clock      period  shift and     logic
                   capture
=========  ======  ============  =================================================
clk        8 ns    40 ns         datapath, register file, memory BIST
reg_clk    20 ns   40 ns         register port handshake
tck        100 ns  40 ns         TAP
=========  ======  ============  =================================================

The three clocks are asynchronous to each other, and you need no phase or
frequency relation between them. They meet only in the register port
handshake and in the START and status path of the TAP, both synchronized
inside the block. The constraints carry a setup uncertainty of 3% of each
period and a hold uncertainty of 50 ps. In ``bist`` mode ``clk`` runs at
125 MHz as in ``func``. In ``shift`` and ``capture`` every clock is driven at
25 MHz from its own port.

Resets
======

``rst_n``, ``reg_rst_n`` and ``trst_n`` are active low, assert asynchronously
and are released through a synchronizer in their own domain. They are
independent, so the chip can assert and release them in any order. At power
up, assert all three for at least their minimum lengths while the clocks run.

``rst_n`` must also follow every memory BIST run, because the test destroys
the SRAM contents. After ``rst_n`` the inputs stay not ready during the clear
(about 520 ``clk`` cycles), so the chip's sources must follow ``tready``.
Hold every reset port high during scan shift.

Register port and TAP
=====================

Connect the register port to a master in the ``reg_clk`` domain that follows
the four-phase handshake. The master must hold ``reg_addr``, ``reg_we`` and
``reg_wdata`` from raising ``reg_req`` until ``reg_ack`` rises, then lower
``reg_req`` and wait for ``reg_ack`` to fall before the next request.
Addresses are 12-bit byte addresses of 32-bit registers.

The TAP is an IEEE 1149.1 port with a 4-bit instruction register and the
IDCODE 0x17AE1001. You can chain it with the chip's other TAPs or place it
behind the chip's TAP selection. The block has no output enable for ``tdo``,
so any enable on the chip's TDO pin must come from the chip's own TAP state.

Supply
======

Each rail is fed by six taps from the chip's TopMetal2 rings, three on the
north edge and three on the south edge, at one sixth, one half and five
sixths of the die width. The block's IR-drop analysis uses exactly these
points, so the rings must connect at each of them. The tap pins are in the
LEF view.

The block keeps its static IR drop within 2% of the supply per rail at 1.25
times the measured power, for the full four-carrier workload and for memory
BIST on all 30 SRAMs at once. Of this, 0.6% at the measured power is in the
top's grid and 1.0% in the partitions. The drop is counted from the taps, so
the drop in the chip's rings comes on top.

Scan
====

The block is fully scanned with 16 chains. Chain k runs from ``scan_in[k]``
through chain k of ``u_link0``, ``u_link1``, ``u_link2`` and ``u_link3``, then
through segment k of the top's own flops to ``scan_out[k]``. Each partition
chain ends in a lockup latch, and a lockup latch sits wherever a top segment
changes clock domain. The chain lengths, within 3% of their mean, and the
order of the flops are in the netlist view. The SRAMs are not on the chains,
and memory BIST tests them.

=========  ===========  =========  ==============================================
mode       test_mode    scan_en    clocks
=========  ===========  =========  ==============================================
shift      1            1          all three at 25 MHz, pulsed together
capture    1            0          one clock domain pulsed, the others held
=========  ===========  =========  ==============================================

Each capture pattern must pulse a single clock domain and hold the other
two clocks. Flops in ``reg_clk`` feed flops in ``clk`` directly, and no hold
check covers paths between the domains, so two domains pulsed in one capture
can corrupt the captured state. The capture-mode constraints state the same
rule. Patterns are not generated in this project, so set the rule in your
pattern generation. ``test_mode`` enables every clock gate, and the gates
switch registers only, never an SRAM clock.

Memory BIST
===========

Memory BIST runs March C- on all 30 SRAMs at once, started and read through
the TAP. The procedure is in *tormentil-sic ports and registers*, section
Memory BIST. The test runs on ``clk`` at 125 MHz. It holds the streams while
it runs, and ``rst_n`` is required before traffic resumes.

Hand-off views
==============

``make views`` builds the hand-off views of the top level from its routed
layout.

=============  ================================================================
view           contents
=============  ================================================================
GDS            layout of the top level with the four partitions merged in
LEF            outline, pins, obstructions, keep-out and supply taps
Liberty        timing of the ports, one file for each corner (slow at 1.08 V
               and 125 C, and fast)
netlist        Verilog netlist of the routed top level, scan chains included
SPEF           parasitics of the routed top level for each corner
SDC            constraints for each mode (``func``, ``bist``, ``shift``,
               ``capture``)
=============  ================================================================
