===============================================
Run: whole sign-off with the block interval ECO
===============================================

One ``make signoff SIGNOFF_FLAGS=--record THREADS=4`` from a fresh clone of
commit 71e80b3 with an empty build folder, the sign-off command given 10
cores, took 119 minutes. It built both levels and the ECO, ran the sign-off
command on the partition, the released top and the ECO'd top, the IR drop of
each under memory BIST, and every own check on release 1.1 and on release
1.2. Its figures are in runs/signoff.csv, committed as the run wrote them.

The routed DEF files of both released levels are byte for byte those of
release 1.1's record run (commit 42b63fd), and the ECO's routed DEF is byte
for byte that of the development build of attempt 3 in "Block interval ECO".

Verdicts
========

::

    SIGNOFF PASS rxlink: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS tormentil: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PARTIAL rxlink_bist (not signed off): 2 passed; ...
    SIGNOFF PARTIAL tormentil_bist (not signed off): 2 passed; ...
    SIGNOFF FAIL tormentil_block_gap (not signed off): 28 passed; failed: clocks; open: slack, goals; not applicable: rebuilt, faults, record

    signoff: failed steps:
    signoff:   tormentil_block_gap sign-off
    signoff:   make verify-block-gap
    signoff:   make survivors

The ECO's lines that did not pass::

    OPEN  slack        82 of 84 items passed, 211 s
            fail setup/func/slow_1p08V_125C: -0.067233 ns (at least 0), u_xform.pipe_stage[15]$_DFF_PP0_/Q to u_xform.st_wr_data_q[54]$_DFFE_PP_/D; 2 of 14368 endpoints miss, by 0.1234 ns in all [open: ...]
            fail setup/bist/slow_1p08V_125C: -0.067233 ns (at least 0), ... [open: ...]
    FAIL  clocks       40 of 44 items passed, 363 s
            fail slew/func/typ_1p20V_25C: 153.4 ps (at most 150), u_regif.gap_count[4]$_DFFE_PP0P_/CLK; 1 of 6465 pins over
            (the same in shift, capture and bist)
    OPEN  goals        4 of 6 items passed, 0 s
            fail cells_added: 832 (at most 800) [open: ...]
            fail nets_rerouted: 3208 (at most 1500) [open: ...]
    PASS  frozen       6 of 6 items passed, 254 s
            note: placement: frozen.except allows 304 changes

The clock edge at ``u_regif.gap_count[4]`` was not listed in signoff/pending
before the run, so the ECO's run ended FAIL rather than OPEN. The new flops'
clock buffers each drive eight flops along the free rows between the SRAM
halos; the row is now in signoff/pending, and no layout change was made
after the run.

``make verify-block-gap`` passed scan shift through every chain, the
four-state control outputs, the netlist memory BIST (IDCODE 0x27AE1001,
5,244 cycles) and the views check (every part, the integration tables
included), and failed flat timing on the same transform engine path
(``func`` and ``bist`` at the slow corner, -0.072 ns). ``make survivors``
failed because its proof script ran in a relative build folder, which the
script did not resolve; with that fixed (commit 5b1a514) it passed on the
same build folder: both proofs and their faulty copies, the defect case on
mutants 25 and 102, and the ECO's flag proof.

Figures
=======

=====================================  ============  ============  ====================
figure                                 rxlink        tormentil     tormentil, ECO
=====================================  ============  ============  ====================
setup / hold, sign-off, ns             +0.353 /      +0.107 /      -0.067 / +0.162
                                       +0.163        +0.162
flat timing, func setup / hold, ns                   +0.149 /      -0.072 / +0.379
                                                     +0.438
power, workload, mW                    66.5          329.1         329.6
IR drop, workload / memory BIST        0.05% /       0.37% /       0.37% / 0.18%
                                       0.03%         0.18%
clock latency / skew, ns               2.057 /       3.239 /       3.227 / 0.548
                                       0.254         0.450
synthesized cells                      35,136        37,270        37,535
block time, BIST cycles                3,185, 5,256  3,185, 5,256  3,185, 5,256
coverage, lines / branches                                         99.4% / 97.5%
mutants, all / control                                             93.3% / 95.0%
cells added / removed / moved                                      832 / 304 / 0
nets rerouted                                                      3,208
flow minus sign-off, setup, 200        -12 / 21      -3 / 32       -20 / 38
worst, mean / spread, ps
=====================================  ============  ============  ====================

The ECO's run under memory BIST drew 159.7 mW (released top 159.3 mW).

Not done
========

No release run (``signoff run --release``) was made for release 1.2: the
ECO's whole sign-off ended FAIL and holds open items, and a release run
allows none. The hand-off folder of release 1.2 names commit 71e80b3-dirty,
because the ``--record`` runs had written runs/signoff.csv before that
folder was collected; no view's input changed.
