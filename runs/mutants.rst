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

Survivors answered on the frozen RTL
====================================

The nine survivors of the last function runs (partition 6, 22, 25, 29, 102
and 106, top 18, 27 and 104) were traced to what they change at the ports,
caught by a defect case or proved. Every run here used the RTL of commit
41471f4 and the bench of commit 9d42386, which HEAD carries unchanged
(a192ef4 for the first runs, fdbfb2e for the re-runs). Two function runs
gave the survivors and the mutated designs that the traces below use::

    signoff run signoff/rxlink.toml --only lock,design,bench,mutants -j 3
    PASS  mutants      2 of 2 items passed, 429 s
            note: all: 86.7% by the design's own bench alone, which is what binds at a release
            note: survivor 6 (all): rtl/link/link_seq.sv:254: 'launched && xf_done' stuck at 1 as the condition of 'if (launched && xf_done) begin', in the logic of u_seq.jobs_finished
            note: survivor 22 (all): rtl/common/sram_sp512x64.sv:23: '!we' stuck at 1 at pin A_REN of u_wmem0.u_macro
            note: survivor 25 (all): rtl/common/mbist.sv:177: the value after 'tp_addr <= tp_down ? tp_addr - 8'd1 : tp_addr + 8'd1;' stuck at 0 in 'tp_second <= 1'b1;', in the logic of u_mbist.tp_busy
            note: survivor 29 (all): rtl/link/wunit_correction.sv:137: u_wunit.u_correction.start stuck at 0 as the condition of 'if (start) begin', in the logic of u_wunit.u_correction.wr_word
            note: control: 80.0% by the design's own bench alone, which is what binds at a release
            note: survivor 102 (control): rtl/common/mbist.sv:160: '!tp_second' stuck at 0 in 'tp_paired && !tp_second', in the logic of u_mbist.tp_read
            note: survivor 106 (control): rtl/link/rxlink.sv:355: xform_tail[2] stuck at 0 in 'xform_tail - 4'd1', in the logic of xform_tail (Yosys's $sub, pin A, bit 2 of 4)

    signoff run signoff/tormentil.toml --only lock,design,bench,mutants -j 3
    PASS  mutants      2 of 2 items passed, 826 s
            note: survivor 18 (all): rtl/link/rxlink.sv:353: 'job_start || xf_busy || xf_done' stuck at 0 as the condition of 'xform_tail <= 4'd15;', in the logic of u_link2.xform_tail
            note: survivor 27 (all): rtl/top/ref_in.sv:125: u_ref_in.last_ref[0] stuck at 1 in 'if (|grant) begin', in the logic of u_ref_in.last_ref (Yosys's $mux, pin A, bit 0 of 2)
            note: survivor 104 (control): rtl/top/top_seq.sv:336: u_bcast.active stuck at 0 in '!bc_active', in the logic of u_mbist_ctl.idle

Outcome
-------

======  =============================================  ==================================================
mutant  status                                         shown by
======  =============================================  ==================================================
6       not observable at the ports                    reading, traces of all eleven runs
22      not observable at the ports                    reading, traces of all eleven runs
25      caught by the ``mbist_fault`` defect case,     ``tests/mutants/run_mbist_mutants.sh``
        outside sign-off's count
29      proved to change no output                     ``tests/mutants/run_proofs.sh``
102     caught by the ``mbist_fault`` defect case,     ``tests/mutants/run_mbist_mutants.sh``
        outside sign-off's count
106     engine control proved independent of the       ``tests/mutants/run_proofs.sh`` (control), traces,
        tail, so no delay of any job; write data by    engine clock enable
        reading and traces
18      as 106                                         as 106
27      changes only the ``tready`` pattern of the     traces; the pattern is not specified
        references, which is left free
104     not observable at the ports                    reading, traces, BIST starts
======  =============================================  ==================================================

No run or case at the ports kills any of the nine, so the bench
(``tb/tormentil_tb.sv``) is unchanged and its figures stay as recorded. The
additions are a script that runs the defect case on the two BIST mutants,
proofs for mutant 29 and for the engine control under any clock tail
(mutants 106 and 18), and an option of the defect case's script
(``MBIST_RTL``) that runs it on another copy of the BIST engine.

Traces
------

Sign-off's mutated design of each level was built with the bench's own
command line (``mutants/bench0/build.log.cmd`` of each run) and one more
file that binds probes to the SRAM macros, the clock gate cells and the
ports of each link (partition build) or of the top (top build). The probes
reach into the design, which sign-off forbids in the bench, so the file and
the builds stayed in a scratch folder outside the repository and are not part of
the repository. Each of the eleven runs (``+test=NAME +seed=N`` as in the
design files, ``+verilator+seed+1 +period_ns=8``) ran once with
``+signoff_mutant=150`` (no mutant) and once with each survivor, and the
two traces were compared line by line. A trace holds every functional read
address and masked write word of the 30 SRAMs (BIST accesses left out),
every change of the ports and every change of a clock gate enable, about
650,000 lines in the workload run. The partition's port bench
(``rxlink_ports_tb``, seed 1) was traced in the same way for 6, 22, 29 and
106.

======  =========================================================================
mutant  difference from the unmutated run, in all eleven runs
======  =========================================================================
6       none
22      none but the mutated pin (A_REN of ``u_wmem0`` high during writes)
25      none outside BIST accesses
29      none
102     none outside BIST accesses
106     none but the enables of the links' engine clock gates (in the
        workload run, link 0's falls 8 cycles earlier after an idle job end
        and rises in the same cycle)
18      none but the enable of link 2's engine clock gate
27      the order in which the S SRAM takes reference samples, and with it
        which reference's ``tready`` is low in a cycle; every ``out``,
        register port and TAP output the same in every cycle
104     none; BIST_EN of ``u_smem0`` rises in the same cycle at all 12 BIST
        starts (two in ``mbist``, one in ``bist_traffic``, nine in ``test_mode``)
======  =========================================================================

The port bench's traces were identical for 6, 22 and 29, and for 106 but
for the gate enable.

BIST mutants 25 and 102
-----------------------

Both weaken the two-port part of March C- (25 ends it at its first paired
step, 102 reads only in the last element) and leave the test's length and
its verdict on fault-free SRAMs unchanged, because the single-port sequence
sets the length. The bench's SRAMs are the kit's fault-free models, so no
run at the ports can show them. ``tests/mutants/run_mbist_mutants.sh``
applies each change to a copy of ``rtl/common/mbist.sv`` as sign-off
describes it, runs ``tests/cases/mbist_fault/run.sh`` on the copy and
requires the case to fail, and to pass on the released engine::

    mbist mutants: released engine passes the defect case
    mbist mutants: m25
      mbist_fault: case tp0_bit0_low FAILED
      mbist_fault: case tp1_bit31_high FAILED
      mbist_fault: case tp2_bit7_high FAILED
      mbist_fault: case tp3_bit20_low FAILED
      mbist_fault: case tp1_port_a_read FAILED
      mbist_fault: case tp2_port_b_read FAILED
    mbist mutants: m25 caught
    mbist mutants: m102
      mbist_fault: case tp0_bit0_low FAILED
      mbist_fault: case tp3_bit20_low FAILED
      mbist_fault: case tp2_port_b_read FAILED
    mbist mutants: m102 caught
    mbist mutants: PASS

A copy of the script whose change for 102 leaves the source as it is
reported ``m102 passes the defect case, so the case does not catch it`` and
ended FAIL. Under 102 the stuck-at-1 cells are still found by the final
read element, as March C- predicts.

Proof of mutant 29
------------------

The mutant keeps ``wr_word`` at a correction's start instead of clearing
it, so it changes nothing if every start finds ``wr_word`` at zero and no
write due (``w_wr`` low). ``tests/mutants/correction_clear.sv`` joins
``link_seq`` and ``wunit_correction`` as the partition does, with every
other input free, a reset in the first cycle and a reset at any later time.
It asserts that a start finds the count at zero and no write due, that the
idle unit has no read or C word in flight, and the count relations of one
row that the induction needs. ``tests/mutants/run_proofs.sh`` runs it
(``sby``, k-induction of depth 4 on ``smtbmc yices``; no 64-bit sum lies in
its cone) and requires PASS, then runs it on a copy of ``wunit_correction``
whose ``issued`` register has lost its reset and requires FAIL::

    proofs: correction_clear PASS, as it should
    proofs: correction_clear_bad FAIL, as it should
    proofs: PASS

The bad copy fails in step 1 of the base case. The partition clocks the
weight unit through a clock gate whose enable holds the start, ``busy`` and
``done``, and the proof clocks it on every edge. The second assertion shows
that an idle unit changes no register on an edge but the bank selects of
its C reads, which are loaded again before a push uses them, so the gated
unit goes through the same states. A cover of the first correction start
(about 400 cycles deep) was started and stopped at step 81 for time.

Engine clock tail, mutants 106 and 18
-------------------------------------

Mutant 106 makes the tail count 15, 10, 9, 8, 7, 2, 1, 0 (7 cycles), and
mutant 18 never loads the tail, so link 2's engine clock stops in the
cycle after ``xf_done`` falls. The question was whether a shorter or absent
tail delays the first butterfly of the next job. It does not. In the
workload run the enable of link 0's engine gate fell 8 cycles earlier under
106 after 18 of its 20 idle periods (the other two lie in the power-up
pulse) and rose in the same cycle every time. Under 18, link 2's engine
clock stopped 40 times instead of 21. Each of the 19 extra stops lasted one
cycle, between the end of a job and the start of the next (J1 to J2, J3 to
J4), where the tail had kept the clock running. In all eleven runs every
store read of every job, the first included, came in the same cycle as on
the unmutated design, so no cycle-count assertion was added.

By the RTL, the extra edges that the tail gives fall in cycles where
``job_start``, ``xf_busy`` and ``xf_done`` are low. ``done_q`` rises only
once ``own_b >> 1`` is zero, ``own_a`` and ``own_m`` empty within three
cycles of the last issue, and ``pipe_valid``, ``pipe_words``, ``st_rd_en_q``
and ``st_wr_en_q`` are zero by the cycle after ``done_q``. The reservations
``resv_a`` and ``resv_b`` shift in ``link_store`` on the ungated clock, so
no stale reservation holds back the next issue. What an extra edge still
moves (``pipe_stage``, ``pipe_bfly``, ``pipe_turns``, ``read_bank[1:2]``
and the data pipeline) carries no valid bit, and each butterfly loads its
own values into these registers on its way down the pipeline before any
output uses them.

``tests/mutants/xform_tail.sv`` proves the control part of this. It holds
two copies of the engine (LANES = 1, TOP = 0, as in the partition) with the
same inputs. The proof script gives every register of each copy a clock
enable in place of the gate (the sources are rewritten into the build
folder, and the rewrite is checked to reach every register block), forced
on with ``job_start``, ``busy`` or ``done`` and free in every other cycle,
so that each copy may have any tail, the released one, 106's, none (18) or
any other. Jobs come as the sequencer issues them (never while busy, no
``XS_TOP`` or ``XD_SMEM``). The proof asserts that both copies give the
same ``busy``, ``done``, store read enables and addresses and store write
enables and addresses in every cycle after reset, with the job and issue
state equal and nothing in flight in an idle engine as support::

    proofs: xform_tail PASS, as it should
    proofs: xform_tail_bad FAIL, as it should

It passes by k-induction of depth 20 (``smtbmc yices``, 12 s; no 64-bit sum
lies in its cone). The bad input is the rewritten engine with an idle edge
that inverts the read address register, which fails on the read address in
step 3. The proof takes resets at the clock edge, where the partition's
reset is asynchronous, which makes no difference to cycles outside reset.
A run with the store write data added to the assertions, and with it the
multipliers of both copies, was stopped undecided after 40 minutes: its
base case passed at depth 12 after 22 minutes, and its induction step then
waited 17 minutes on the solver without an answer. It is not part of the
script.

Mutants 6, 22, 27 and 104
-------------------------

Mutant 6 keeps the reading above. The early ``jobs_finished`` matters only
while ``norm_finished`` is set, that is from the end of a block's normalized
pass to its ``block_finish``. When J2 of block b runs, block b-1 has
finished (its normalized pass ended before block b started, and its
correction before part 2 of block b), and the normalized pass of block b
starts only after ``sts_e_ready``, which J2's end raises. A test would have
to send the normalized pass during J2, which the partition interface rules
out.

Mutant 22 raises A_REN of weight SRAM 0 during writes, so the wrapper's
flop holds the written word from the cycle after a write's data. By the
RTL, each consumer of ``wmem0_rdata`` (the filter operand, the held weight
of an early read, the update's and the correction's old weight) takes a
read's data in the cycle that it first appears in the flop, which the
mutant leaves as it is. Every later SRAM access and port was the same in
every run.

Mutant 27 changes where the round robin of the reference write port
resumes after a cycle without a grant. The traces show the references'
``tready`` low in other cycles and the S SRAM taking the samples in
another order, each at its own address, with every other output the same.
The interface specification leaves that pattern free (a source must follow
``tready`` and must not expect a fixed pattern), so a test of it would
check more than is stated.

Mutant 104 drops ``bc_active`` from the idle condition of memory BIST. A
beat in the broadcast belongs to a block that every link has counted open
since its ``bc_start``, and a link reports ``sts_idle`` only after it has
taken the block's last normalized beat, so ``links_idle`` at the top
rises after ``bc_active`` has fallen. At the start of a block the pass
state holds the condition. The removed term is never the last to clear,
which the 12 BIST starts in the traces agree with.

Re-run of the function checks
-----------------------------

With the scripts above in place and the bench unchanged, the function
checks were run again on HEAD fdbfb2e (RTL 41471f4, bench 9d42386), the
partition first::

    signoff run signoff/rxlink.toml --only lock,design,bench,coverage,mutants -j 3
    PASS  bench        14 of 14 items passed, 221 s
    PASS  coverage     3 of 3 items passed, 222 s
            note: lines: 98.9% by the design's own bench alone, which is what binds at a release
            note: branches: 97.3% by the design's own bench alone, which is what binds at a release
    PASS  mutants      2 of 2 items passed, 519 s
            note: all: 86.7% by the design's own bench alone, which is what binds at a release
            note: survivor 6 (all): rtl/link/link_seq.sv:254: ...
            note: survivor 22 (all): rtl/common/sram_sp512x64.sv:23: ...
            note: survivor 25 (all): rtl/common/mbist.sv:177: ...
            note: survivor 29 (all): rtl/link/wunit_correction.sv:137: ...
            note: control: 80.0% by the design's own bench alone, which is what binds at a release
            note: survivor 102 (control): rtl/common/mbist.sv:160: ...
            note: survivor 106 (control): rtl/link/rxlink.sv:355: ...
    figures: bench_block_cycles=3185 bench_mbist_cycles=5256 bench_mbist_start_ns=72433 bench_mbist_end_ns=1.1378e+05

    signoff run signoff/tormentil.toml --only lock,design,bench,coverage,mutants -j 3
    PASS  bench        16 of 16 items passed, 143 s
    PASS  coverage     3 of 3 items passed, 155 s
    PASS  mutants      2 of 2 items passed, 903 s
            note: all: set aside by rule, without proof, and redrawn: 19. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
            note: survivor 18 (all): rtl/link/rxlink.sv:353: ...
            note: survivor 27 (all): rtl/top/ref_in.sv:125: ...
            note: control: set aside by rule, without proof, and redrawn: 91, 101. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
            note: survivor 104 (control): rtl/top/top_seq.sv:336: ...
    figures: bench_block_cycles=3185 bench_mbist_cycles=5256 bench_mbist_start_ns=72433 bench_mbist_end_ns=1.1378e+05

The survivors and the scores are those of the first runs, as they must be
with the bench unchanged. Sign-off's count does not take the defect case or
the proofs, so the own bench still kills 26 of the partition's 30 mutants
(86.7%) and 16 of its 20 control mutants (80.0%).

Not done
--------

- No run at the ports kills any of the nine survivors, and none was added
  to the bench.
- Mutants 6, 22, 27 and 104 rest on the readings above and on the traces of
  the eleven runs (and, for 6 and 22, of the port bench's one run). No
  proof was made for them.
- The BIST mutant copies are written from sign-off's description of each
  mutant, not taken from its mutated design, which holds the whole
  partition.
- The proof of mutant 29 runs the weight unit on every edge, and its link
  to the gated unit is the argument given with it. A cover of the first
  correction start was stopped before it reached it.
- The engine's store write data under mutants 106 and 18 rests on the
  reading and the traces; the proof covers the engine's control outputs.
