========================================
Run: testbench of the block interval ECO
========================================

Release 1.2 adds the register BLOCK_GAP at 0x02C and version 2 of the IDCODE
(0x27AE1001) as an ECO on the released top, with nothing under ``rtl/`` or
``tb/`` changed. The RTL change is ``eco/block_gap/rtl.patch``. The bench
change is ``eco/block_gap/bench.patch``, against ``tb/``, which the make
rules apply with the RTL patch to the copy in ``build/block_gap/src``. The
design description ``designs/tormentil_block_gap.json`` names that copy and
gains one run, ``+test=block_gap +seed=12``, the twelfth and last that a
bench may have.

The bench patch adds the tests in a new file, ``tb/block_gap_tests.svh``,
which the bench module includes. The reference model package gains the class
``block_gap_model``. The bench itself changes in six small places: the
IDCODE value, the include, the test dispatch, a 3,000 us watchdog for the new
run (it simulates 2.35 ms), and two calls in the workload run that poll
BLOCKS during its traffic and check BLOCK_GAP at its end.

The model
=========

``block_gap_model`` follows *tormentil-sic ports and registers*, section
Block interval, and the BLOCK_GAP rows of section When requests meet. It is
given the block starts, the writes to 0x02C, and the spans in which RUN reads
0 or HOLD reads 1, each as a window of ``clk`` cycles. A read in cycle S
returns the longest interval that ended at a start before S, counted from a
start at which RUN was 1 and HOLD 0 through the end start, and not followed
by a write in the end start's cycle or later and before S, saturated at
65,535. ``rst_n`` empties it. With every window one cycle wide the model is
exact. With wider windows it gives the least and the most that the register
may read. Starts of one group lie a common unknown latency after their
base cycles, so the intervals between them are exact.

The model cannot be tested in ``tests/model``, because the patch only
covers ``tb/``. The new run therefore begins by checking it on sixteen
hand-worked values: a read in a start's cycle, a write in a start's cycle and
in the cycle before, RUN 0 inside an interval and in a start's cycle only,
HOLD, intervals of 65,534, 65,535 and 70,000 cycles, windows across a start,
and a common latency.

How the bench knows the start cycles
====================================

A block start is the ``clk`` cycle in which BLOCKS first shows its new value.
The bench cannot see that cycle, so it uses two methods.

Held starts are exact. The source of ``rx0`` stops one sample before the end
of each block while the other seven inputs deliver theirs, and sends the
last sample once the block before has left every engine (3,600 cycles or
more after its start). A block starts only when every input has delivered
it, so the start then follows that sample by a fixed latency, which cancels
in every interval. A scratch build with a probe inside the design, outside
the repository, showed 8 cycles for each of the 28 held starts of the run, on the first RTL
version and the bench before the HOLD search.
The bench itself only checks, by BLOCKS reads, that each start comes within
200 cycles of its sample. A latency that varied by one cycle would fail the
exact checks.

In back-to-back traffic the bench reads BLOCKS back to back. The register
file takes a read in one ``clk`` cycle between the request and the
acknowledge and returns that cycle's value. A start therefore lies after the
request of the last read that showed the old count and no later than the
acknowledge of the first read that showed the new one. One read takes about
20 ``clk`` cycles there, so a start is known to about 37 cycles and an
interval to 74 (the sum of its two windows). The check passes when BLOCK_GAP
lies between the longest lower bound and the longest upper bound of the
intervals that the model records. In the workload run these are 3,203 and
3,277 cycles, and BLOCK_GAP reads 3,240.

Runs
====

==================================  ==============================================================
run                                 what it checks for the ECO
==================================  ==============================================================
``+test=workload +seed=1``          BLOCKS polled through the traffic, BLOCK_GAP read after it
                                    against the model (10 starts, 3,203 to 3,277, reads 3,240);
                                    its other checks and figures are unchanged
``+test=mbist +seed=2``,            IDCODE reads 0x27AE1001 in their existing IDCODE checks
``+test=resets +seed=3``,
``+test=minimum_reset +seed=4``
``+test=block_gap +seed=12``        every case below, 43 reads of BLOCK_GAP judged against the
                                    model
other runs                          unchanged, passing on the patched design
==================================  ==============================================================

The new run goes through these cases in order.

======================================  ============================================================
case                                    check
======================================  ============================================================
model                                   the sixteen hand-worked values
reset value, write of ones              reads 0, and a write with no interval leaves 0
back-to-back traffic                    bounded against the model after three starts
stalled output                          every sink stops for 10,000 cycles: BLOCK_GAP goes from
                                        3,240 to 7,148, within the model's bounds, and STALLS
                                        grows by 4,032
write during an interval                the interval in progress is still recorded
RUN cleared for 4,000 cycles, then set  BLOCK_GAP holds while RUN is 0, and two starts later it
                                        is still below 5,000, so the interval with RUN 0 was
                                        not recorded
``rst_n`` alone in mid-traffic          a read raised in the first ``reg_clk`` cycle after it
                                        returns 0, BLOCKS reads 0
stalled input (held starts)             exact values after intervals of 4,102, 3,702 and 4,302:
                                        0 after the first start, then 4,102, then 4,302
``reg_rst_n`` alone, outputs sending    the first read after it returns the exact value, and the
                                        next interval is recorded
``trst_n`` alone, outputs sending       IDCODE from the third ``tck`` edge after it, a register read
                                        at once, both exact, and the next interval is recorded
RUN cleared and set inside an interval  BLOCK_GAP cleared before: reads 0 after the next start, then
                                        exactly the next interval
write and read swept over a start       below
interval after the swept writes         recorded as usual
saturation                              an interval of 65,602 cycles reads 65,535, and a shorter
                                        one after it leaves 65,535
HOLD against a held start               START is raised at a fixed point of ``tck`` and the last
                                        ``rx0`` sample of block 1 released 0 to 128 cycles later.
                                        A search over eight releases finds the last one at which
                                        block 1 still starts (76). There BLOCK_GAP reads 0, as the
                                        start came with HOLD set, while at releases 64 and 72
                                        it reads the interval (3,571 and 3,579)
HOLD from a memory BIST request         bounded after three starts, unchanged 2,000 cycles into the
                                        hold
``rst_n`` ending the hold               the first read after it returns 0, then two intervals are
                                        recorded and bounded, and the outputs send three blocks
======================================  ============================================================

The write crosses from ``reg_clk`` into ``clk``, so the bench sweeps it
against held starts. Each trial aligns on a ``reg_clk`` edge that falls in
the low half of ``clk``, raises an access four ``reg_clk`` edges later, and
releases the last ``rx0`` sample a set number of cycles after the edge. An
access and a release at the same offsets then meet the same way in every
trial. Seven trials read BLOCKS at release offsets 6 to 12. The new count
was read up to offset 9, so at offset 9 the access is taken in the start's
cycle. Five trials then read BLOCK_GAP and five write it at offsets 7 to 11,
that is from two cycles after the start to two cycles before it, and the
model judges each result with the access in that cycle. This rests on one
assumption that the specification does not state: a read and a write raised
at the same point of the two clocks reach the register file in the same
cycle.

=======================  ==========================  ========================  ===================
access against start     BLOCK_GAP read              BLOCK_GAP after a write   allowed
=======================  ==========================  ========================  ===================
2 cycles after           3,770 (new)                 0                         new / 0
1 cycle after            3,771 (new)                 0                         new / 0
in the start's cycle     0 (value before the start)  0 (the write wins)        old / 0
1 cycle before           0                           3,771                     old / interval
2 cycles before          0                           3,776                     old / interval
=======================  ==========================  ========================  ===================

Results
=======

The RTL patch changed while this work ran: its second version counts with
an explicit carry chain and keeps a flag for "count above the maximum"
instead of a magnitude compare. The bench passes on both versions. The runs
below are on the second version and the final bench patch, from
the checkout, with both patches applied to ``build/block_gap/src``::

    signoff run signoff/tormentil_block_gap.toml --only lock,design,bench -j 3 --out /var/cache/tormentil/bench_dev/bench
    signoff run signoff/tormentil_block_gap.toml --only lock,design,bench,coverage,mutants -j 3 --out /var/cache/tormentil/bench_dev/mutants

The first::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        17 of 17 items passed, 69 s
    figures: bench_block_cycles=3185 bench_mbist_cycles=5256 bench_mbist_start_ns=72433 bench_mbist_end_ns=1.1378e+05
    SIGNOFF PARTIAL tormentil_block_gap (not signed off): 3 passed; not run: coverage, mutants, gatesim, ...

The second took 14 minutes::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        17 of 17 items passed, 200 s
    PASS  coverage     3 of 3 items passed, 201 s
            note: 8 points in constant functions, or in code that constants switch off, are not counted
    PASS  mutants      2 of 2 items passed, 828 s
            note: survivor 19 (all): rtl/link/rxlink.sv:353: 'job_start || xf_busy || xf_done' stuck at 0 as the condition of 'xform_tail <= 4'd15;', in the logic of u_link2.xform_tail
            note: survivor 27 (all): rtl/top/ref_in.sv:125: u_ref_in.last_ref[0] stuck at 1 in 'if (|grant) begin', in the logic of u_ref_in.last_ref (Yosys's $mux, pin A, bit 0 of 2)
            note: control: set aside by rule, without proof, and redrawn: 91, 101. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
            note: survivor 104 (control): rtl/top/top_seq.sv:336: u_bcast.active stuck at 0 in '!bc_active', in the logic of u_mbist_ctl.idle
    figures: bench_block_cycles=3185 bench_mbist_cycles=5256 bench_mbist_start_ns=72433 bench_mbist_end_ns=1.1378e+05
    SIGNOFF PARTIAL tormentil_block_gap (not signed off): 5 passed; not run: gatesim, size, equiv, ...

=====================  ================================================
figure                 value
=====================  ================================================
lines                  99.4% (2,274 of 2,288), BLOCK_GAP logic all hit
branches               97.5% (928 of 952)
mutants, all           28 of 30 caught (93.3%), 3 proved equivalent
mutants, control       19 of 20 caught (95%), 2 set aside
block_gap run          2.35 ms simulated, 4.0 s alone, 4.75 s beside
                       two other runs
=====================  ================================================

One drawn mutant lies in the new logic, 16 (bit 9 of the count stuck at 0
in the compare that sets the "above the maximum" flag), and the workload
run catches it: BLOCK_GAP reads 2,807 where the model allows 3,205 to
3,275. On the first RTL version the one mutant there, the saturation test
stuck at 0, was caught the same way (BLOCK_GAP read 1). The three survivors
lie in logic that the ECO does not touch. An earlier draw run failed with
``with no mutant on, run test=block_gap,seed=12 ... does not pass on the RTL
as Yosys reads it``: the bench reopened ``rx0`` when it waited twice for the
same block, and the design as Yosys reads it took that sample before the
bench closed it again. The bench now opens ``rx0`` only below its limit and
closes it as soon as the last allowed sample is offered. The run passes on
both readings.

The bench keeps the default 10 s a run, which the new run meets with room.

Bad inputs
==========

Each new check was run once against a design that breaks it, outside the
repository, in a scratch folder. The release 1.1 RTL ran with the patched
bench. The other faults are one edit each to the patched
``rtl/top/regif.sv``, or to the model. Because each build took about five
minutes on the loaded machine, the faults share one copy that selects them
by a ``+fault=N`` plusarg (a system task that only that copy has), and with
no fault it passes. The build used the sign-off bench's own simulator
command line (from its ``build.log.cmd``) on the copy's sources, and each
run was ``bench +verilator+seed+1 +test=block_gap +seed=12 +period_ns=8``
from the project's root, plus the other runs that the table names. The
table gives the runs on the second RTL version with the final bench. The
same faults on the first RTL version, with the bench before the HOLD
search, failed with the same first errors, except fault 10, which that
bench did not catch, and fault 9, which it caught at "HOLD set".
``write_loses``, ``read_new`` and ``no_saturation`` were also built as
copies of their own there, with the same first errors.

======  ====================================  ===============================================================
fault   edit                                  first error, run ``block_gap`` unless named
======  ====================================  ===============================================================
1.1     release 1.1 RTL, none of the ECO      ``workload``: BLOCK_GAP reads 0, the model allows 3,203 to
                                              3,277. ``block_gap``: reads 0 after three starts, and IDCODE
                                              after ``trst_n`` reads 0x17AE1001. ``mbist``, ``resets``,
                                              ``minimum_reset``: IDCODE reads 0x17ae1001, expected
                                              0x27ae1001
0       none                                  BENCH PASS
1       an interval recorded in a write's     after a write landing 0 cycles after a start: BLOCK_GAP reads
        cycle wins over the write             3,771, the model allows 0
2       the count wraps past 65,535           after 65,600 cycles: BLOCK_GAP reads 66, the model allows
                                              65,535
3       RUN 0 does not stop an interval       two blocks after RUN was set: 6,657, the model allows 3,203
                                              to 3,277
4       the count starts at 0                 after the second start: 4,101, the model allows 4,102
5       a read in a start's cycle returns     read landing 0 cycles after a start: 3,771, the model
        the new value                         allows 0
6       ``reg_rst_n`` clears BLOCK_GAP        first access after ``reg_rst_n``: 0, the model allows 4,302
7       a write of 0 does not clear           with RUN cleared: 7,148, the model allows 3,203 to 3,277
8       the first start after ``rst_n``       after three starts: 3,677, the model allows 3,203 to 3,277
        records the cycles since the reset
9       HOLD clears BLOCK_GAP                 an interval that ended before the memory BIST request was
                                              not recorded
10      HOLD 1 does not stop an interval      the block that started with the memory BIST request
                                              recorded an interval of 3,583
11      ``rst_n`` leaves BLOCK_GAP            first access after ``rst_n``: 3,240, the model allows 0
12      the "above the maximum" flag is       after three starts: 2,807, the model allows 3,203 to 3,277
        never set by the count reaching it
model   a write in a start's cycle loses in   model case write in a start's cycle: 200, expected 0
        the model
======  ====================================  ===============================================================

No fault was placed for ``trst_n``, because the register file does not see
it. Its check is the IDCODE and register reads after it, and the IDCODE part
fails on the release 1.1 RTL.

What was not tested
===================

- HOLD can end an interval only through the one block that still starts
  after it. The search finds the last release at which block 1 starts, and
  takes that start to be the one decided in HOLD's first cycle. That holds
  while the ``rx0`` path (8 cycles) is longer than the two cycles the
  specification allows, and the scratch probe saw that start two cycles
  after HOLD rose (on the first RTL version). Only one phase of ``tck`` against ``clk`` was tried.
- RUN cannot read 0 in a start's cycle alone, because a write to CTRL takes
  a whole transfer and RUN then reads 0 for at least that long. The case in
  which one block still starts up to two cycles after RUN first reads 0 is
  therefore seen only together with the RUN 0 cycles
  after it, which already keep its interval out. The model's own case covers
  RUN 0 in a start's cycle alone.
- Start cycles are exact only for held starts. In back-to-back traffic, in
  the workload run and in the RUN, stall and HOLD cases of the new run, the
  check has the tolerance derived above (74 cycles an interval), so an error
  of a few cycles there would pass. The held starts carry the exact checks.
- The sweep uses one phase of ``reg_clk`` against ``clk`` (the one that
  seed 12 and the alignment give), and rests on a read and a write at the
  same offsets landing in the same cycle. Reads and writes were swept at
  five offsets each, from two cycles before a start to two cycles after it.
- Saturation is checked with one interval of 65,602 cycles. Intervals of
  exactly 65,535 and 65,536 cycles were not simulated on the design, only in
  the model's own cases, because each costs 0.5 ms of simulated time.
- The stalled input is ``rx0`` only. A held reference delays the transforms
  as well, which the held starts would not follow exactly, so it was not
  used.
- ``reg_rst_n`` and ``trst_n`` were applied while the outputs sent a block
  and ``rx0`` held its last sample, not in back-to-back traffic, so that the
  value read after them is exact.
- The register map run still lists 0x02C among the unmapped addresses. It
  passes, because no block has started when it writes there and BLOCK_GAP
  reads 0, and it was left as it is to keep the patch to new lines.
- Only the default mutant draw was run. One of its mutants lies in the new
  logic, and a draw with another seed, which would place more there, was
  not run.
- Gate-level simulation, which also runs these runs on the netlists, was
  not run here.
