===========================
tormentil-sic design review
===========================

The plan was reviewed against the requirements by reading alone, working
concrete cases through it step by step and recomputing its budgets. Findings
R1 to R14 come from the first review, S1 to S6 from a second review of the
revised plan, and T1 to T8 from a third review of the block schedule for
3,200 cycles at one lane (doc/plan.rst, sections Broadcast, Block schedule
and Cycle budget), made before its RTL, and U1 to U7 from a review of the
block interval register and IDCODE version 2 (release 1.2), which worked the
specification's new text and its RTL patch cycle by cycle in a simulation of
the register file with the top sequencer. Each finding was shown with its failing case. The plan and the
specification were then fixed, or the row gives the reason for no change. A
later change to the architecture is reviewed the same way and adds its rows
here.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 32 26

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - The single-port S SRAM was booked twice. The raw beats of reference j
       read it while the transform of reference j+1 loaded from it, so a
       transform took at least 384 cycles and the normalized pass ended near
       cycle 3,290, after block b+2 began to arrive in the same SRAM at
       3,200.
     - serious
     - Stage 0 reads the new samples and writes the history as it goes.
       Stage 3 writes one S word a cycle, and that word is the raw beat of
       the same cycle, so the raw pass needs no second read.
     - Store assertion that no port is driven twice in a cycle, assertion
       that the S SRAM of block b is idle before block b+2 writes it, and
       the workload run (``block_cycles``)
   * - R2
     - A transform output word held bins k and k+128, while the weights were
       split by bin parity. Both weights of a beat then lay in one
       single-port SRAM, and the filter ran at half the broadcast rate.
     - serious
     - An S word holds bins k and k+64 of one reference. ``u_wmem0`` holds
       the bins with k[6] = 0 and ``u_wmem1`` those with k[6] = 1.
     - Assertion that every beat reads one weight from each weight SRAM, and
       the workload run
   * - R3
     - The output buffer held one block. A sink taking one sample every 25
       cycles and starting 1,000 cycles late lost samples 92 to 127 when
       block b+1 overwrote them.
     - serious
     - The output region holds two blocks, and a block starts only when
       every link has a free half.
     - Slow-sink run
   * - R4
     - With ``out_tready`` registered at the partition edge, a sample was
       sent twice when ``tready`` rose for two cycles after being low.
     - serious
     - Every stream port passes through a register slice with a two-entry
       skid buffer.
     - Random-handshake run at both levels
   * - R5
     - Registers on ``scan_in`` and ``scan_out`` at the partition edge made
       128 crossings between the partition trees and the top tree with no
       lockup latch.
     - serious
     - The scan ports are not registered. Each partition chain ends in a
       lockup latch that drives ``scan_out``.
     - Scan shift simulation through all 16 chains on the final netlist, and
       flat timing of shift hold across the partitions
   * - R6
     - A reset of one side of the register port let the other side finish a
       request with stale data. ``rst_n`` alone raised ``reg_ack`` with zero
       read data, and ``reg_rst_n`` alone wrote zero to address 0.
     - serious
     - Address, write data and read data sit in registers without reset,
       loaded only while the handshake is idle. Both resets clear both
       handshake synchronizers, and a request that the core has taken
       completes.
     - Reset runs, with each reset alone in every cycle of a register
       transfer and an access in the first cycle after each reset
   * - R7
     - After reset P(k) was near zero, so the first normalized steps were
       2^a times the steady step and above the NLMS bound. SRAM contents
       left from an earlier run, or random in gate simulation, corrupted the
       output after reset.
     - serious
     - P(k) is the larger of S(k) and its smoothed value. After ``rst_n``
       the weights, the bin power and the history are cleared with every
       input ``tready`` low.
     - Silent-reference run, and reset runs from a random start state and in
       mid-traffic
   * - R8
     - Memory BIST started in mid-block reached the SRAMs in the cycle around
       a BIST_EN change, against the datasheet. CLK and BIST_CLK on separate
       gated nets made ``bist`` timing start from the wrong pin, and traffic
       resumed on destroyed contents.
     - serious
     - The sequencers stop at a block boundary and the inputs are held. MEN
       and BIST_MEN stay low for one cycle on each side of every change. CLK
       and BIST_CLK share one ungated net, and a reset is required after the
       test.
     - BIST-during-traffic run, and the mbist run on the final netlist
   * - R9
     - The top band could not hold the S SRAM row (191 um) with the 200 um
       keep-out below it (391 um against about 375 um), and six SRAMs in one
       row needed 4,380 um of a die about 4,440 um wide.
     - serious
     - The keep-out sits in the macro row beside ``u_smem1``, the 2P SRAMs
       form two facing pairs around ``xform``, and the band height is
       derived from its contents.
     - Floorplan check in CI (keep-out, macro orientation, pin sides, band
       density), and the placement checks of sign-off
   * - R10
     - LANES chosen by cell count could fall below 3, where the block time
       (about 4,800 cycles at two lanes) misses the 3,200-cycle limit.
     - serious
     - None, because the requirements accept one to three lanes. A setting
       below 3 leaves the block time as a listed miss.
     - Cell count of the first synthesis, with the LANES decision in its run
       record, and the workload run
   * - R11
     - A cell limit of twice the planned size lets synthesis reach three
       times the plan, since the size check allows 1.5 times the limit.
     - serious
     - None, because the planned size is an estimate that synthesis settings
       alone move by half. Each level's count is reported against the
       planned 24,000 and 26,000.
     - Cell count in every synthesis run record
   * - R12
     - The port budgets named only ``func`` and ``bist``, so a capture-mode
       constraint could hide a hold miss behind a large minimum delay.
     - minor
     - The limits give the port budgets in all four modes.
     - ``signoff run --early`` at every level in CI, and the port budget
       check of sign-off
   * - R13
     - The normalized pass ended at 3,075 and the W_jb update near 3,340, not
       at 3,060 and 3,210, which left less margin before the next block
       filtered with those weights.
     - minor
     - The schedule was recounted port by port. The top transforms the
       references in the order jb, jb+1, jb+2, jb+3, so the previous block's
       constrained reference is filtered last.
     - Assertion that the correction of W_jb ends before block b+1 reads
       those weights
   * - R14
     - The RTL was to print ``mbist_cycles``, which needs a system task, and
       the testbench was to check the broadcast latency inside the design,
       which it cannot see.
     - minor
     - The testbench times the test from the TAP update that starts it to
       the first status read that shows it done. An RTL assertion holds the
       broadcast latency at 6 cycles or less, equal for every link.
     - mbist run (``mbist_cycles``), and the broadcast latency assertion in
       every run
   * - S1
     - A reset of one side asynchronously cleared a synchronizer that feeds
       running logic on the other side. ``reg_rst_n`` falling alone during a
       write could half-load a 32-bit register.
     - serious
     - Each side's reset passes through a two-flop synchronizer into the
       other domain and acts there only as a synchronous clear of the
       handshake. The minimum reset length covers that delay.
     - Reset runs in every cycle of a register transfer, and the crossing
       check of sign-off
   * - S2
     - The rotating gradient constraint never removed the wrap-around taps
       that the unconstrained updates of the other three blocks add, so the
       weights settled as if there were no constraint.
     - serious
     - The constraint acts on the weights of reference jb after the update.
       The FFT of taps 128 to 255 of their inverse transform is subtracted,
       so each reference returns to 128 causal taps every four blocks.
     - Reference model, bit-exact in every bench run, the workload run, and
       the model's convergence test
   * - S3
     - The shortest block time was about 3,110 cycles, not 2,200, and the
       start rule let the next block's filter reads collide with the weight
       updates.
     - serious
     - A block starts only when the normalized pass of the previous block has
       at most ``START_LEAD`` cycles left, and its raw beats wait until that
       pass has ended. The correction of W_jb runs in weight SRAM cycles that
       no beat uses.
     - Workload run (``block_cycles`` against 3,200), and the assertion that
       the correction of W_jb ends before block b+1 reads those weights
   * - S4
     - The reset required after memory BIST started the test again, because
       START stayed high in the TAP and the cleared synchronizer saw a new
       rising edge.
     - serious
     - The test starts on a rising edge of the synchronized START, and the
       synchronizer and the edge detector reset to 1.
     - BIST-during-traffic run (``rst_n`` after the test, then traffic
       resumes)
   * - S5
     - Memory BIST started during traffic could present BIST or stale data as
       valid cancelled samples.
     - serious
     - Once held, each output sends only the samples already read from its
       SRAM and then keeps ``tvalid`` low until ``rst_n``. The rest of the
       output buffer is discarded, and the test does not wait for
       ``out_tready``.
     - BIST-during-traffic run
   * - S6
     - Scan capture pulsed all three clocks together with no hold check
       between their domains, although ``reg_clk`` flops feed ``clk`` flops
       directly.
     - serious for test
     - Each capture pattern pulses one clock domain and holds the others, as
       the capture constraints and the integration notes state.
     - Capture-mode constraints and the integration notes. No patterns are
       generated in the project.
   * - T1
     - A source at exactly the carrier rate, one sample every 25 cycles,
       takes 3,175 cycles to fill its S SRAM, which then stays held through
       the transforms and both passes, about 8,300 cycles at one lane. Two S
       SRAMs then carry a block in about 4,150 cycles, not 3,200, and the
       input stalls.
     - serious
     - The block time is stated for sources that deliver a block at up to
       one sample a cycle once ``tready`` rises. A source at the carrier
       rate needs an upstream buffer of about 125 samples on a receive
       stream and 105 on a reference, which the plan (Cycle budget) and the
       interface notes (Block start rule) state.
     - Workload run (``block_cycles``), whose inputs deliver in bursts
   * - T2
     - Stage 3 of a top transform writes two S words a butterfly through the
       single S port, so a transform takes at least 662 cycles. With that
       floor the S SRAM of block b is held over two block times for about
       5,900 cycles, which leaves the top little margin under 3,200.
     - minor
     - The plan counts the top transform at 662 cycles and the S SRAM limit
       at about 2,950 to 3,050 cycles a block, close to the links' chain;
       the measured block time is the figure that counts.
     - Workload run (``block_cycles``), and the top sequencer's assertions
       that a transform starts only on a filled S SRAM and a block only on
       complete spectra
   * - T3
     - Recounted with store port A shared between the normalized beats and
       the engine's issue reads, the links' chain came to about 3,280
       cycles, over the limit.
     - serious
     - J3 starts with the first normalized beat and J1 with the first beat
       of part 2, each pacing stage 0 by the words already written, and
       butterflies whose twiddles are whole quarter turns issue in one
       cycle. The measured block time is 3,185 cycles (runs/block_time.rst).
     - Workload run (``block_cycles``), the transform unit bench with the
       stage 0 limit ignored (must fail), and the link's assertions on part
       1, part 2 and pair order
   * - T4
     - The correction of W_jb and the raw beats of the next block share the
       weight SRAMs. A raw beat of reference jb issued while the correction
       was still writing could read a weight that was not yet corrected, and
       a raw beat close behind the last normalized beat could read before
       the weight unit wrote that beat's update.
     - serious
     - Part 2 (reference jb+3, the constrained reference of the block
       before) waits for ``sts_w_ready`` from every link. The first raw beat
       of a block reaches the links at least ``W_WRITE`` - ``W_RAW`` + 1
       cycles (8) after the last normalized beat.
     - The weight unit's assertions (no raw beat reads a row whose
       correction is owed, raw beats keep their distance from the
       normalized pass) in every bench run, and the workload run
   * - T5
     - A register write of ALPHA, DELTA, ADAPT or mu between the passes of a
       block changed the update of a block already under way, since the
       transforms and passes of two blocks now overlap. After reset,
       ``sts_w_ready`` low would hold the first block's part 2 for ever.
     - serious
     - Configuration travels with the work of its block: the top samples
       ALPHA and DELTA at the block's start and holds them until its
       normalized pass ends; each link keeps ADAPT and mu for the block
       being filtered and for the block still in its update. ``sts_w_ready``
       is high after reset and stays high for a block without adaptation.
     - The bench's registers run (configuration changed while blocks run,
       each block checked against the model with the configuration of its
       start), the partition port bench (a block without adaptation keeps
       ``sts_w_ready`` high), and the bad-input case in which
       ``sts_w_ready`` falls in every block, which that bench refuses
   * - T6
     - Memory BIST requested while the top transformed block b+1 for a block
       that had not started could start with a transform still writing an
       S SRAM.
     - serious for test
     - BIST needs the top idle: no transform, no pass and no arrival write.
       HOLD lets a running transform sequence finish its four references and
       a started block its passes, and then starts nothing more. Spectra of
       a block that had not started are discarded.
     - BIST-during-traffic run, and the mbist run
   * - T7
     - J3 writes c(t) into the receive half of block b, so releasing that
       half at the end of J1 would let block b+2 overwrite it.
     - minor
     - A receive half is released when J4 of its block ends, or when J1 ends
       if adaptation was disabled for that block.
     - Partition unit bench (12 blocks against the model), and every bench
       run
   * - T8
     - Text left from the earlier schedule: the transform jobs table still
       said that stage 3 sends raw beats, and the start rule of finding S3
       was still given as the block schedule.
     - minor
     - The plan's transform jobs table and the Block schedule section were
       rewritten for the two sequences; the start rule with ``START_LEAD`` is
       gone.
     - Reading of the plan
   * - U1
     - A memory BIST request whose HOLD rises in the cycle in which the top
       sequencer decides a start still lets that block start up to two
       cycles later, while HOLD reads 1. The text said that no block starts
       after HOLD, in the BLOCK_GAP row and in the released BIST text.
     - medium
     - The specification states the one late start in both places. It
       begins no interval, which the RTL already did.
     - ``+test=block_gap`` (HOLD from a memory BIST request mid-interval),
       ``+test=bist_traffic``
   * - U2
     - After a clearing write, the next start can already record an
       interval that began before the write, so BLOCK_GAP is not 0 until two
       starts have passed, as the text claimed for both the write and
       ``rst_n``.
     - medium
     - The text gives the two cases apart: two starts after ``rst_n``, the
       next start that ends a counted interval after a write.
     - ``+test=block_gap`` (write during an interval, write in a start's
       cycle and the cycle before)
   * - U3
     - The integration notes and three testbenches still held release 1.1's
       IDCODE, and the register file's unit bench called 0x02C unmapped.
     - medium
     - The ECO's bench patch expects 0x27AE1001, the netlist BIST check
       expects it for the ECO's netlist, and the integration notes are
       generated from the ECO's layout. The unit benches under
       ``tests/unit`` test release 1.1's register file and TAP and are run
       by hand, not by make; they were not patched.
     - ``+test=mbist`` (IDCODE), netlist memory BIST of the ECO's netlist
   * - U4
     - The row for RUN cleared called the start of a block just after the
       write an order left free, but the RTL fixes it: one block can still
       start up to two cycles after RUN first reads 0.
     - low
     - The row states the late start and that it begins no interval.
     - ``+test=block_gap`` (RUN toggled mid-traffic)
   * - U5
     - The stalled stream row said that BLOCK_GAP grows with a stall, which
       holds only when the stalled interval is the longest.
     - low
     - Reworded.
     - ``+test=block_gap`` (stalled input and stalled output)
   * - U6
     - The IDCODE note named the manufacturer field as 0x001, which includes
       the fixed bit 0.
     - low
     - The fields are given with their bits.
     - ``+test=mbist``
   * - U7
     - The row for a write and read of one register promised that a read
       returns the written value, which BLOCK_GAP breaks.
     - low
     - The row names BLOCK_GAP's clear as the exception.
     - ``+test=block_gap``
