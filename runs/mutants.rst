==================================
Run: surviving mutants of the link
==================================

``signoff run signoff/rxlink.toml --only design,bench,coverage,mutants -j 4``
on the frozen RTL of commit b42fc67 passes with the same six survivors as the
whole sign-off of the partition. The bench runs and their figures are
unchanged (``bench_block_cycles=4733``, ``bench_mbist_cycles=5256``)::

    PASS  bench        14 of 14 items passed, 208 s
    PASS  coverage     3 of 3 items passed, 212 s
    PASS  mutants      2 of 2 items passed, 489 s
            note: all: 86.7% by the design's own bench alone, which is what binds at a release
            note: control: 80.0% by the design's own bench alone, which is what binds at a release

Each survivor was traced to what it changes, and to whether a test can see
that at the bench's view. The bench may not reach inside the design (the
``bench/inside`` rule forbids ``dut.`` paths and ``bind``), and the SRAM
models in the bench are the kit's, so no bench run can place a defect in an
array.

Survivors
=========

======  ===================================  ==============================================  =====================
mutant  place                                effect                                          caught by
======  ===================================  ==============================================  =====================
5       ``link_seq.sv:239``, J2 end          ``jobs_finished`` rises at the start of J2       none, not observable
                                             instead of its end, with adaptation off
22      ``sram_sp512x64.sv:23``, ``A_REN``   weight SRAM 0 writes through to ``A_DOUT``       none, not observable
25      ``mbist.sv:177``, ``tp_busy``        the two-port test stops after its first step     ``mbist_fault`` case
28      ``wunit_correction.sv:137``          ``wr_word`` is not cleared at a row's start      none, not observable
102     ``mbist.sv:160``, ``tp_read``        the two-port test reads only in element 5        ``mbist_fault`` case
106     ``rxlink.sv:348``, ``xform_tail``    the engine's clock tail is 7 cycles, not 15      none, not observable
======  ===================================  ==============================================  =====================

Mutants 25 and 102 weaken the March C- test of the four two-port SRAMs. On
fault-free models both still end with ``fail = 000000`` after the same number
of cycles, because the single-port sequence (5,120 steps) sets the test's
length and the two-port one has the same length. A stuck cell is what shows
them, which is what the defect case ``tests/cases/mbist_fault`` injects. It
was run by hand on copies of ``mbist.sv`` with each mutation applied (the copy
and the case under the build folder, not in the repository)::

    mutant 25:  tp0_bit0_low, tp1_bit31_high, tp2_bit7_high, tp3_bit20_low,
                tp1_port_a_read, tp2_port_b_read  FAILED   mbist_fault: FAIL
    mutant 102: tp0_bit0_low, tp3_bit20_low, tp2_port_b_read  FAILED
                                                           mbist_fault: FAIL
    unmutated:  all ten cases pass, done after 5125 cycles  mbist_fault: PASS

Under mutant 102 the stuck-at-1 cells are still found by the final read
element, and only the stuck-at-0 cells escape, as expected from March C-.
The sign-off count does not include this case, because it is not a bench of
the design.

Mutant 5 sets ``jobs_finished`` early, but that flag only feeds
``block_finish`` together with ``norm_finished``. The normalized pass of a
block starts only after ``sts_e_ready``, which rises in the cycle that J2 ends
(see the Block schedule section of the plan), so ``norm_finished`` is still
low in every cycle that the two designs differ.

Mutant 22 raises the read enable of weight SRAM 0 during writes, so
``A_DOUT`` shows the written word in the cycle after each write. The weight
unit samples ``wmem0_rdata`` only in the cycle after a read, and a weight read
one slot early is held in ``w_hold`` before the write lands. During memory
BIST the functional pins are not selected. No logic reads the changed value.

Mutant 28 drops the clear of ``wr_word`` at a correction's start. The counter
is 7 bits wide and the row ends when it wraps from 127 to 0, and a row only
starts from J4 after the previous row has reported done, so the counter is
already zero in every cycle that the clear would act.

Mutant 106 makes the clock tail of the transform engine run 15, 10, 9, 8, 7,
2, 1, 0 instead of counting down one at a time. The engine's done flag
requires every own store write to have ended, and the clock enable also
holds for ``job_start``, ``xf_busy`` and ``xf_done``. What the shorter tail
leaves behind is the state of the data pipeline registers, which carry no
valid bit past done. No port shows them, and the store port's write enable
is low while they are frozen.

Not run
=======

No proof was made that mutants 5, 22, 28 and 106 change no output, and the
arguments above rest on the RTL and the specification. The defect case
for mutants 25 and 102 was run outside sign-off. No bench file was
changed, so the block time and BIST figures stay those recorded.

Survivors at the top
====================

The whole sign-off of the top caught 26 of 30 mutants over all modules and
18 of 20 in control logic. A repeat of its function checks on commit
aee803f, ``signoff run signoff/tormentil.toml --only
design,bench,coverage,mutants -j 4``, kept the same six survivors::

    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        16 of 16 items passed, 135 s
    PASS  coverage     3 of 3 items passed, 200 s
    PASS  mutants      2 of 2 items passed, 792 s
    figures: bench_block_cycles=4733 bench_mbist_cycles=5256
 Its six survivors were traced in the same way. To
see whether the states that each one needs are ever reached, a copy of the
testbench with probes on the design's internal signals was built under the
build folder (outside the repository, since sign-off forbids ``dut.`` paths)
and run on the unmutated RTL with four of the bench's runs.

======  ====================================  ==============================================  =====================
mutant  place                                 effect                                          caught by
======  ====================================  ==============================================  =====================
7       ``top_seq.sv:110``, ``count_up``      BLOCKS skips a carry at 127 blocks or later     none, beyond the runs
18      ``rxlink.sv:346``, ``xform_tail``     link 2's engine clock has no tail               none, not observable
19      ``smem_port.sv:47``, ``request``      a power read enables both S SRAMs               none, not reached
27      ``ref_in.sv:124``, ``last_ref``       the round robin restarts at an odd reference    none, order is free
93      ``link_seq.sv:185``, ``sum_pending``  the flag has no reset                           none, not observable
106     ``top_seq.sv:259``, ``idle``          BIST may start while the broadcast drains       none, not reached
======  ====================================  ==============================================  =====================

The probe counts, per run of ``tb/tormentil_tb.sv`` at commit aee803f:

==============================  ========  ============  =======  =========
cycles in which                 workload  bist_traffic  resets   random
==============================  ========  ============  =======  =========
idle holds but for the          0         0             0        0
broadcast (mutant 106)
an S SRAM in its power phase    0         0             0        0
sees the other one's read (19)
no grant, ``last_ref[0]`` = 0   41825     29623         38111    576
(27)
link 2 ``sum_pending`` high     10        5             9        6
(93), longest stretch 1
==============================  ========  ============  =======  =========

Mutant 7 sticks one term of the prefix carry of the 16-bit block counter at
1. Every placement of that fault was evaluated exhaustively against the
correct function. Those that act below 127 blocks are caught by the runs
that read BLOCKS. The rest first change the count at the step from 127, 511,
2047 or 8191 blocks. No run starts more than about ten blocks after a reset, and 128 blocks
take over 600,000 ``clk`` cycles at 4,733 a block, far past the time that
the bench may take. BLOCKS cannot be preset, so no short test reaches the
fault.

Mutant 18 keeps the tail counter of link 2's engine clock at zero, so the
gated clock stops in the cycle after ``xf_done`` falls. The enable already
holds for ``job_start``, ``xf_busy`` and ``xf_done``, and the engine's done
flag waits for its last store write, as noted for the partition's mutant 106
above. Only pipeline registers without a valid bit are frozen early.

Mutant 19 makes a power read raise the enable of both S SRAMs, which matters
only when both are in their power phase, or when the SRAM not read is. The
block schedule gives the power phase to one SRAM at a time, and the probe
never saw an S SRAM in that phase while the read went to the other one.

Mutant 27 changes where the round robin of the reference write port resumes
after a cycle without a grant. The port still grants one sample a cycle,
every reference is served within four grants, and each sample goes to its
own reference's address. The order of service is left free by the
specification, so a test that fixed it would check more than is stated.

Mutant 93 drops the reset of ``sum_pending``. The flag is high for exactly
one cycle a block in every run. Its register is clocked by the ungated
``clk``, and while ``rst_n`` is asserted the sequencer's state is reset to
idle and ``sum_done`` to 0, so the flag takes 0 at the first clock edge of
the reset. The shortest reset allowed is ten ``clk`` cycles with the clock
running, so no stated use of ``rst_n`` leaves a stale flag behind.

Mutant 106 lets BIST start while the broadcast is still active. The other
terms of ``idle`` (sequencer idle, no normalized pass, no reference input
busy, every link idle) never held while the broadcast was active, in traffic
or after a BIST request, so the changed term was never the deciding one.
The BIST during traffic test starts the test in mid-block and passes on the
mutant as on the design, as the interface specification requires.

Not changed or not run at the top
=================================

No stimulus was added to the bench, because none of the six survivors
showed a stated behaviour that a test at the ports, the register port or
the TAP could check within the bench's time. The run count and the figures
stay as recorded (``block_cycles 4733``, ``mbist_cycles 5256``). No proof was
made that mutants 18, 19, 93 and 106 change no output. The probes cover four
of the eleven runs, and the statements on mutants 7 and 27 rest on the RTL
and the specification.

Survivors on the block schedule RTL
===================================

The block schedule for 3,200 cycles (RTL of commit 41471f4, bench of commit
1623d38 on) changed the draw. The workload run now fails when
``block_cycles`` is over 3,200, which catches a mutant that made every
butterfly with a quarter-turn twiddle take a multiplier cycle (3,205 cycles
against 3,180 in that run). Figures from ``make ci`` at commit 9d36b76 for the
partition and from ``signoff run signoff/tormentil.toml --only
lock,design,bench,coverage,mutants`` at commit 1623d38 for the top; both
pass their bars.

Partition, 26 of 30 caught in all, 18 of 20 in control:

======  ======================================  ================================================  =========================================
mutant  place                                   effect                                            status
======  ======================================  ================================================  =========================================
6       ``link_seq.sv:254``, ``jobs_finished``  set at every engine end, not only at J4's         same place as survivor 5 above; its
                                                                                                  reading was not redone for the new
                                                                                                  schedule
22      ``sram_sp512x64.sv:23``, ``A_REN``      weight SRAM 0 reads while it writes               as survivor 22 above, not re-examined
25      ``mbist.sv:177``                        two-port March element weakened                   caught by the ``mbist_fault`` defect case,
                                                                                                  outside sign-off's count
29      ``wunit_correction.sv:137``             ``wr_word`` not cleared at a correction's start   same place as survivor 28 above; not
                                                                                                  re-examined for the new schedule
102     ``mbist.sv:160``                        two-port read step weakened                       caught by the ``mbist_fault`` defect case
106     ``rxlink.sv:355``, engine clock tail    the tail count skips values                       as survivor 106 above, not re-examined
======  ======================================  ================================================  =========================================

Top, survivors 18, 27 and 104:

======  ======================================  ================================================  =========================================
mutant  place                                   effect                                            status
======  ======================================  ================================================  =========================================
18      link 2's engine clock tail              the tail never reloads                            as the earlier survivor 18, not observable
27      ``ref_in``, round robin                 serving resumes at another reference              the order is left free by the
                                                                                                  specification
104     ``top_seq.sv:336``, ``idle``            BIST may start up to about 4 cycles early, after  by reading only: the S SRAM has no access
                                                the last normalized S SRAM read and before the    left then, so only DONE comes earlier,
                                                broadcast's last beat leaves its banks            and the specification sets no such time
======  ======================================  ================================================  =========================================

Of the three earlier top survivors that described reachable states, the
block counter's wrap after 127 blocks and the power read that enabled both S
SRAMs are not drawn on this RTL; the BIST start during the broadcast's drain
is survivor 104. No test at the ports was written for it, and no probe run
confirmed the reading.

Survivors at the release bars
=============================

At a release, sign-off counts only the mutants that the design's own bench
kills (``tb/tormentil_tb.sv``, through which the partition is tested as
each of the four links), not those of the partition's port bench
(``[[extra_bench]]``). Release 1.0 (its own record) failed on this: the own
bench caught 25 of the partition's 30 mutants over all modules (83.3%
against 85%). Of the survivors, mutant 28 (``xform.sv:247``,
``u_xform.busy_q`` never reset) describes a reachable state: a reset while
a link's transform engine runs leaves the engine running a job from the
reset values. The port bench caught it by timing ``sts_idle``; at the top
the only port-level trace is that memory BIST, which waits for every link
to be idle, starts later.

The top bench's ``test_mode`` run already reset at seven points of a block
and compared when memory BIST ended with its end after a reset in idle,
but allowed 64 cycles either way. A build of the bench with the mutants
compiled in (sign-off's own ``mutated.v`` of that release run, run with
``+signoff_mutant=28``) showed the test ending 40 to 45 cycles late after
six of the seven resets, inside the allowance. The run now bounds each end
between the acknowledges of the last STATUS read that showed BIST_DONE low
and the first that showed it high (a read takes about 20 cycles), and
fails unless the bounds after a reset in a block overlap those after a
reset in idle within 4 cycles. On the RTL the run passes with seeds 1 to 7
(the spans overlap by 1 to 5 cycles); with mutant 28 it fails six times.
The other survivors (6, 22, 25, 29, 102, 106) and the earlier ones (96,
107) were run through all eleven runs of that build and none failed.

``signoff run signoff/rxlink.toml --only lock,design,bench,mutants -j 3``
at commit 9d42386 (the bench change) then gave::

    PASS  bench        14 of 14 items passed, 98 s
    PASS  mutants      2 of 2 items passed, 475 s
            note: all: 86.7% by the design's own bench alone, which is what binds at a release
            note: survivor 6 (all): rtl/link/link_seq.sv:254: 'launched && xf_done' stuck at 1 ... in the logic of u_seq.jobs_finished
            note: survivor 22 (all): rtl/common/sram_sp512x64.sv:23: '!we' stuck at 1 at pin A_REN of u_wmem0.u_macro
            note: survivor 25 (all): rtl/common/mbist.sv:177: ... in the logic of u_mbist.tp_busy
            note: survivor 29 (all): rtl/link/wunit_correction.sv:137: u_wunit.u_correction.start stuck at 0 ... in the logic of u_wunit.u_correction.wr_word
            note: control: 80.0% by the design's own bench alone, which is what binds at a release
            note: survivor 102 (control): rtl/common/mbist.sv:160: '!tp_second' stuck at 0 in 'tp_paired && !tp_second', in the logic of u_mbist.tp_read
            note: survivor 106 (control): rtl/link/rxlink.sv:355: xform_tail[2] stuck at 0 in 'xform_tail - 4'd1', in the logic of xform_tail
    figures: bench_block_cycles=3185 bench_mbist_cycles=5256

so the own bench now reaches 26 of 30 (86.7%) and 16 of 20 (80.0%), over
both release bars. The bench's figures are unchanged.
The release run of commit 42b63fd (release 1.1, its own record) read the
same 26 of 30 and 16 of 20 and passed.

Readings redone on the block schedule RTL:

- Mutant 6 sets ``jobs_finished`` in every cycle of J2 when adaptation is
  off, not only at J2's end. The flag is read only in ``block_finish``,
  with ``norm_finished``, and a block's normalized pass starts only after
  ``sts_e_ready``, which rises when its J2 ends. If the flag is still set
  from the block before, nothing changes; if that block's ``block_finish``
  falls in a J2 cycle, the mutant keeps the flag set where the design
  clears it and sets it again at J2's end, before the block's own
  ``norm_finished`` can rise. ``block_finish``, ``blocks_open`` and
  ``sts_idle`` are the same in every cycle.
- Mutant 29 drops the clear of ``wr_word`` at a correction's start. The
  counter wraps from 127 to 0 at a row's last write, a reset clears it, a
  correction starts only from J4 after the previous one reported done, and
  memory BIST waits for idle, which waits for the correction; so the
  counter is zero at every start.
- Mutants 22, 25, 102 and 106 keep the readings above (22 and 106 were not
  re-examined on the new schedule; 25 and 102 are caught by the
  ``mbist_fault`` defect case, outside sign-off's count).

No proof was made that mutants 6, 22, 29 and 106 change no output.
