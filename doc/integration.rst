================================
tormentil-sic integration notes
================================

The canceller is delivered as one hard block, ``tormentil``, in IHP SG13G2.
Its four receive-link partitions (``u_link0`` to ``u_link3``, west to east)
sit in a row along the south edge, and the top's own logic and its six SRAMs
fill a band along the north edge. The references enter from the north, the
receive and cancelled streams use the south edge, and the register port, the
TAP and the scan ports are on the west edge. The block is powered from the
chip's TopMetal2 rings through six taps per rail and runs on three
asynchronous clocks.

The behavior at the ports, the registers and the effect of each reset are
given in *tormentil-sic ports and registers*. These notes cover what you need
to place, power, time and test the block in the chip.

The tables under ``doc/generated/`` are written by
``scripts/integration_tables.py`` from the top's ECO layout and its hand-off
views, and each names the commit of the ``make views`` run that made them.
``make integration-tables`` writes them again, and the views check of
``make verify-block-gap`` fails when a committed table differs from the
layout. In this revision they come from the ECO layout of release 1.3 (the
block interval ECO and the status reset mend on the released top, RTL
frozen at commit 41471f4 with the patches in ``eco/block_gap/`` and
``eco/status_reset/``), as the whole sign-off of release 1.3 built them at
commit e9a0ffc and checked them. Release 1.3 (commit 7ac85e3) is signed
off (see Open items). The figures of release 1.2 are in the
records of commit 156ae9e, and those of release 1.1 in the records of
commit 42b63fd.

Hand-off views
==============

``make views`` builds every view of both levels from their ECO layouts into
``build/handoff/``. The views are built, not committed.

===========  =====================================  ==============================================
view         files                                  contents
===========  =====================================  ==============================================
GDS          ``tormentil.gds``, ``rxlink.gds``      the top with the four partitions merged in,
                                                    and the partition alone
LEF          ``tormentil.lef``, ``rxlink.lef``      outline, pins, obstructions and supply pins,
                                                    with the top's keep-out open and its taps
                                                    given as the properties ``keepout`` and
                                                    ``supply_taps``
Liberty      ``<level>_slow.lib``, ``_typ``,        port timing of the routed level with its
             ``_fast``                              extracted parasitics, one session a corner
netlist      ``<level>.v``                          the routed netlist without fill cells, scan
                                                    chains included
SPEF         ``<level>_slow.spef``, ``_typ``,       parasitics of the routed level
             ``_fast``
SDC          ``<level>_func.sdc``, ``_shift``,      plain constraints of each mode, written from
             ``_capture``, ``_bist``                the final layout
===========  =====================================  ==============================================

``MANIFEST`` in the same folder lists each file with its level, its corner
or mode, the commit, the run (make target and log) that wrote it, the layout
database and its stage key, and the file's SHA-256.

The kit gives the cells and the SRAMs at the same supply and temperature
except at the fast corner, where the SRAMs' view is at -55 C and the cells'
at -40 C. The fast views pair the two.

======  ====================  ====================  ==========================================
view    cells                 SRAMs                 parasitics
======  ====================  ====================  ==========================================
slow    1.08 V, 125 C         1.08 V, 125 C         the extraction, capacitance times 1.112
typ     1.20 V, 25 C          1.20 V, 25 C          the extraction, capacitance times 0.993
fast    1.32 V, -40 C         1.32 V, -55 C         the extraction, capacitance times 0.874
======  ====================  ====================  ==========================================

The extraction rules hold one nominal model. Sign-off reads it at 1.12
times its capacitance at the slow corner and 0.88 at the fast one. The
views are extracted on the router's extraction engine for timing at a
context depth of one layer, which reads 0.7% more capacitance than
sign-off's on the same layouts, so they scale it by sign-off's factors
over 1.007, and the wires' resistance uses the technology LEF's cut
resistances, as sign-off's does (run record "Flow timing against sign-off
timing"). The
cells' Liberty is the flow platform's (revision 0.1.3), which sign-off
reads; the kit's ``libs.ref`` copy is a later revision with slower tables.
Every port of the block is registered, so the port timing below rests on
the cells' Liberty alone. The block's internal slack, its power and its IR
drop in the sign-off runs also use the SRAMs' Liberty, and the memory BIST
cycle count uses the kit's behavioral SRAM models.

``make views-check`` holds the views to the layouts they came from. Each
abstract is compared with the final layout (outline, every pin's shapes,
edge and layer, supply pins), the pin order files in ``flow/pins/``, the
supply taps and the keep-out, and is read back through a LEF reader. Each
mode's plain SDC is read back without the mode setting and must give the
same worst slack in every path group. Each corner's Liberty is compared with
flat timing of the same ports on the same netlist and parasitics (setup and
hold at every input, clock to output at every output), and must agree
within 50 ps. The generated tables of these notes are compared with what the
layout gives.

In the whole sign-off of commit 42b63fd (``make signoff``, whose own checks
run ``make views-check``) every part passed. The partition's views agree
with flat timing within 4.1 ps at every corner. The top's agree within
13.1 ps, except the setup of the ``ref0_tdata`` and ``ref1_tdata`` inputs,
where the view asks up to 23.1 ps and 17.8 ps less than flat timing. The
difference is the same at every corner, and the ``ref0_tdata`` pins' wire to its input buffer carries about 0.3 pF, which
the view gives as pin capacitance. It is most likely the wire's own delay,
which the view leaves out; that was not traced further. Keep that margin on
the reference inputs.
The router also warns that the timing model leaves out exceptions with
``-through`` or ``-to``, which can only make the model tighter than the
block. ``tests/cases/views_bad`` shows the check failing on nine spoilt
views.

Outline and pins
================

The outline is a rectangle with its lower left corner at the origin. Pins
are on Metal4 on the north and south edges and on Metal3 on the west edge.
The east edge has no pin.

A keep-out of 200 x 200 um lies in the north band, beside ``u_smem1``, off
the center of the block. It holds no cell and no wire of the block on any
layer, and is left for the chip's thermal and process monitor. The abstract
leaves it open on every layer.

.. include:: generated/pins.rst

Layers over the block
=====================

Block signals use Metal1 to TopMetal1, and TopMetal2 carries the block's
power grid and ring. The abstract closes Metal1 to TopMetal1 over the whole
outline except the keep-out, and TopMetal2 over nearly all of it, as the
table gives. Plan no chip wires across the block. The chip can reach the
keep-out on any layer, and the TopMetal2 ring at the taps.

.. include:: generated/layers.rst

Supply
======

Each rail is fed by six taps from the chip's TopMetal2 rings, three on the
north edge and three on the south edge, at one sixth, one half and five
sixths of the die width. The block's IR-drop analysis feeds the grid at
exactly these points, so the rings must connect at each of them. The taps
are also given in the LEF view.

.. include:: generated/supply.rst

The specification allows a static IR drop of 2% per rail at 1.25 times the
measured power, for the full four-carrier workload and for memory BIST on
all 30 SRAMs at once. At the measured power that is 1.6%, of which 0.6% is
given to the top's grid and 1.0% to the partitions. The drop is counted from
the taps, so the drop in the chip's rings comes on top.

==========================  ==========  ==========  ==========  ======  ==================================
case                        power, mW   worst VDD   worst VSS   limit   run
==========================  ==========  ==========  ==========  ======  ==================================
top, workload               329.1       0.37%       0.31%       0.6%    whole sign-off of commit 42b63fd
top, memory BIST            159.27      0.18%       0.15%       0.6%    BIST run of the same ``make signoff``
partition, workload         66.5        0.05%       0.04%       1.0%    whole sign-off of commit 42b63fd
partition, memory BIST      30.62       0.03%       0.03%       1.0%    BIST run of the same ``make signoff``
==========================  ==========  ==========  ==========  ======  ==================================

The top draws each partition at the power of the partition's own run: its
workload run, and its BIST run, whose figure ``make signoff`` carries into
``signoff/rxlink_bist_power.toml``.

Clocks
======

=========  =======  ===============  ======================================
clock      period   shift, capture   logic
=========  =======  ===============  ======================================
clk        8 ns     40 ns            datapath, register file, memory BIST
reg_clk    20 ns    40 ns            register port handshake
tck        100 ns   40 ns            TAP
=========  =======  ===============  ======================================

The three clocks are asynchronous to each other, and you need no phase or
frequency relation between them. They meet only in the register port
handshake and in the START and status path of the TAP, both synchronized
inside the block. The constraints carry a setup uncertainty of 3% of each
period and a hold uncertainty of 50 ps. In ``bist`` mode ``clk`` runs at
125 MHz as in ``func``. In ``shift`` and ``capture`` every clock is driven
at 25 MHz from its own port.

The block has one clock tree per clock, from its port. Balance the chip's
tree at each clock port against the insertion delay in the table, which the
Liberty views also give. Sign-off measured the mean latency of ``clk`` at
the top's registers as 3.239 ns with 0.450 ns of skew, and 2.057 ns with
0.254 ns of skew inside a partition (whole sign-off of each level, commit
42b63fd).

.. include:: generated/clocks.rst

Port timing
===========

The specification gives the share of each period that the chip may take
outside the block. The budgets count from the mean arrival of the clock at
the block's port registers, so they follow the insertion delay above. Every
port is timed as driven by an ``sg13g2_buf_4`` and loaded with 20 fF, and
the minimum outside delay is zero.

==========================================  ================  ======================
ports                                       modes             outside the block
==========================================  ================  ======================
``ref*``                                    every mode        4.0 ns
``rx*``                                     every mode        3.2 ns
``out*``                                    every mode        3.6 ns
register port (``reg_req``, ``reg_we``,     every mode        8 ns
``reg_addr``, ``reg_wdata``, ``reg_ack``,
``reg_rdata``)
``tms``, ``tdi``, ``tdo``                   every mode        40% of the period
``scan_en``, ``scan_in``, ``scan_out``,     shift, capture    40% of the period
``test_mode``
==========================================  ================  ======================

``scan_en`` is held in every mode but capture, in which it is timed into
every scan flop at the test period, with its 40% counted from the mean
clock arrival of each flop's own clock. The timing views give its setup
and hold against each of the three clocks.

The tables below give, from the timing views, what the block needs at its
pins. An input must be stable from the setup time before the clock edge at
the block's clock port until the hold time after it, and an output changes
between the earliest and the latest time after that edge.

.. include:: generated/ports.rst

The reference data inputs load the chip far more than the other ports, up
to 309 fF at the slow corner, because each wire runs from the north edge
across the core margin or over an SRAM on Metal5 to an input buffer in the
band. Size the chip's drivers of ``ref<i>_tdata`` for that load. Sign-off
timed every port with an ``sg13g2_buf_4`` as its driver.

Streams
=======

The streams are AXI4-Stream, with 16-bit signed I in ``tdata[15:0]`` and Q
in ``tdata[31:16]``. Every stream port sits behind a register slice with a
two-entry skid buffer, so ``tready`` is registered. A block starts only when
all four references and all four receive streams have delivered it and every
link has room for its output, so one stalled stream stalls every link.

At the workload's back-to-back input the block time is 3,185 ``clk``
cycles (``block_cycles`` of the testbench's workload run, whole sign-off of
commit 42b63fd), under the 3,200 cycles in which a source at exactly the
carrier rate, a sample every 25 cycles, delivers a block. The margin is
15 cycles on average, and single gaps between block starts reach about
3,240 cycles in the top's unit bench. A source fixed at the carrier rate
sees ``tready`` low for part of every block and needs an upstream buffer of
about 125 samples on a receive stream and 105 on a reference. Your sources
must follow ``tready``. From release 1.2 on, the register BLOCK_GAP (0x02C)
holds the longest interval between two block starts since ``rst_n`` or its
last write, so your software can read how close the system runs to the
block time. The bench's workload run reads 3,240 cycles there.

Resets
======

``rst_n``, ``reg_rst_n`` and ``trst_n`` are active low, assert
asynchronously and are released through a synchronizer in their own domain.
They are independent, so you can assert and release them in any order. At
power up, assert all three for at least their minimum lengths while the
clocks run.

=============  ============  ===============================================
reset          clock         minimum length
=============  ============  ===============================================
``rst_n``      ``clk``       80 ns (ten ``clk`` cycles, four ``reg_clk``)
``reg_rst_n``  ``reg_clk``   80 ns (four ``reg_clk`` cycles, ten ``clk``)
``trst_n``     ``tck``       200 ns (two ``tck`` cycles)
=============  ============  ===============================================

After ``rst_n`` the block clears its weights, the bin power and the
reference history (515 to 518 ``clk`` cycles) with every input's
``tready`` low. ``rst_n`` must also follow every memory BIST run, because
the test destroys the SRAM contents. What each reset does alone is given in
*tormentil-sic ports and registers*, section Resets. With ``test_mode``
high the reset synchronizers pass the port resets straight through, so hold
every reset port high during scan shift.

Register port
=============

Connect the register port to a master in the ``reg_clk`` domain that follows
the four-phase handshake. The master holds ``reg_addr``, ``reg_we`` and
``reg_wdata`` from raising ``reg_req`` until ``reg_ack`` rises, then lowers
``reg_req`` and waits for ``reg_ack`` to fall before the next request.
Addresses are 12-bit byte addresses of 32-bit registers.

TAP and memory BIST
===================

The TAP is an IEEE 1149.1 port with a 4-bit instruction register. Its
IDCODE is 0x27AE1001 (version 2, releases 1.2 and 1.3; release 1.1 reads
0x17AE1001), and the instruction register loads IDCODE in
Test-Logic-Reset and captures binary 0001. You can chain it with the chip's
other TAPs or place it behind the chip's TAP selection. The block has no
output enable for ``tdo``, so any enable on the chip's TDO pin must come
from the chip's own TAP state.

============  ====  =========  ==============================================
instruction   code  DR length  data register
============  ====  =========  ==============================================
IDCODE        0x1   32         0x27AE1001
MBIST_CTRL    0x8   1          START
MBIST_STATUS  0x9   32         bit 0 DONE, bit 1 PASS, bits 31:2 one fail bit
                               per SRAM
BYPASS        0xF   1          also every other code
============  ====  =========  ==============================================

Memory BIST runs March C- on all 30 SRAMs at once. The sequence below starts
it and reads its status. TMS and TDI are given in the order they are
applied, starting from Run-Test/Idle, and bits shift in least significant
first.

====  =======================================  ==============================  =====
step  operation                                TMS, TDI                        TCK
====  =======================================  ==============================  =====
1     reset the TAP, which clears START        ``trst_n`` low for 200 ns, or   6
                                               TMS 1 1 1 1 1 0
2     load MBIST_CTRL (0x8)                    TMS 1 1 0 0 0 0 0 1 1 0,        10
                                               TDI 0 0 0 1 in Shift-IR
3     shift in START = 1 and pass Update-DR    TMS 1 0 0 1 1 0,                6
                                               TDI 1 in Shift-DR
4     load MBIST_STATUS (0x9)                  TMS 1 1 0 0 0 0 0 1 1 0,        10
                                               TDI 1 0 0 1 in Shift-IR
5     read the 32 status bits                  TMS 1 0 0, 31 x 0, 1, 1 0       37
6     repeat step 5 until DONE is 1, then
      read PASS and the fail bits
7     assert ``rst_n`` before traffic
====  =======================================  ==============================  =====

The request raises HOLD: every input lowers ``tready``, the top starts no
further block, and each output sends only the samples already read from its
SRAM and then keeps ``tvalid`` low until ``rst_n``. When every level is idle
the five engines run the test together. A passing test reads 0x00000003.
The fail bits are listed in *tormentil-sic ports and registers*, section
Test access port. A status capture while ``rst_n`` asserts reads the word
from before the reset or 0. In releases 1.1 and 1.2 a capture in the two
``tck`` periods after ``rst_n`` asserts can read 0x00000001 instead, so a
test program for those releases must not read the status then.

From the Update-DR of step 3 to the first status read that shows DONE, the
test took 5,256 ``clk`` cycles (42.0 us) in the testbench's BIST run on the
RTL (whole sign-off of commit 42b63fd) and 5,244 cycles on the final
netlist (``make verify`` in the same ``make signoff``), against the specification's 40,000. At 10 MHz steps 2
and 3 take 1.6 us before the test starts, and each status read takes 3.7 us.

Scan
====

The block is fully scanned with 16 chains. Chain k runs from ``scan_in[k]``
through chain k of ``u_link0``, ``u_link1``, ``u_link2`` and ``u_link3``,
then through segment k of the top's own flops to ``scan_out[k]``. Each
partition chain ends in a lockup latch, and the top adds a latch wherever a
segment changes clock. The chain pins lie on the west edge (see Outline and
pins). The SRAMs are not on the chains, and memory BIST tests them.

=====================  ===========  =========  ==============================================
mode                   test_mode    scan_en    clocks
=====================  ===========  =========  ==============================================
function, memory BIST  0            0          each at its own rate (see Clocks)
shift                  1            1          all three at 25 MHz, pulsed together
capture                1            0          one clock domain pulsed, the others held
=====================  ===========  =========  ==============================================

Each capture pattern must pulse a single clock domain and hold the other
two clocks. Flops in ``reg_clk`` feed flops in ``clk`` directly, and no
hold check covers paths between the domains, so two domains pulsed in one
capture can corrupt the captured state. The capture-mode constraints state
the same rule. Patterns are not generated in this project, so set the rule
in your pattern generation. ``test_mode`` enables every clock gate, and the
gates switch registers only, never an SRAM clock.

In the table, the lockup latches are those of the four partitions plus those
of the top's segment.

.. include:: generated/scan.rst

Open items
==========

The whole sign-off of commit 42b63fd ended SIGNOFF PASS for ``rxlink`` and
for ``tormentil``, and release 1.1 passed its release run, so release 1.1 is
signed off at the release bars. The whole sign-off of commit 156ae9e
ended SIGNOFF PASS for ``rxlink``, for ``tormentil`` and for the ECO'd top
of release 1.2, with every own check passing, and release 1.2 passed its
release run (``signoff run --release`` on the partition and on the ECO
configuration, both SIGNOFF PASS). Release 1.3 (commit 7ac85e3) is
signed off: one uninterrupted ``make signoff`` from a clean checkout of
commit e9a0ffc, which holds the same design files, with an empty build
folder, ended SIGNOFF PASS for ``rxlink`` and for the ECO'd top, with every
own check on release 1.3 passing, and release 1.3 passed its release run
(on the build of an earlier sign-off whose layouts are the same files).
The released ``tormentil``, the ECO's frozen start, ends SIGNOFF OPEN in
that run on its listed miss of ``scan_en`` at the TDO flop in capture.
These items stay open, with their figures:

=====================================  ==========================================  ==================================
item                                   figure                                      run
=====================================  ==========================================  ==================================
release 1.3 routing                    global route 88 tracks over capacity at     whole sign-off of commit e9a0ffc
                                       the ECO's route stage; nets rerouted 1,466
                                       against the ECO's own goal of 1,500
mutant survivors                       the design's own bench kills 26 of the      release run of commit 42b63fd
                                       partition's 30 mutants (86.7%, bar 85%)
                                       and 16 of its 20 control mutants (80.0%,
                                       bar 70%); the six survivors are proved,
                                       caught by the BIST defect case or shown
                                       unseen at the ports
block time margin                      3,185 cycles against 3,200; single gaps     workload run; top's unit bench
                                       between block starts reach about 3,240
view against flat timing               up to 23.1 ps less setup on ``ref0_tdata``  ``make views-check``, commit
                                       and 17.8 ps on ``ref1_tdata``               42b63fd
scan patterns                          none generated, and the one-domain rule     not run
                                       applies
density                                not checked by either sign-off run, and no  DRC notes of the whole sign-off
                                       density fill in the layouts: the chip's     and of release 1.1
                                       fill has to cover the block
=====================================  ==========================================  ==================================
