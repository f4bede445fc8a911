=====================================================
Run: one uninterrupted whole sign-off of release 1.3
=====================================================

One ``make signoff SIGNOFF_FLAGS=--record THREADS=4`` ran from a fresh
clone of commit e9a0ffc with an empty build folder, from 19:32:55 to
22:53:57 UTC (201 minutes), and ended::

    signoff: every step passed

Commit e9a0ffc holds release 1.3's design files as commit 7ac85e3 does: the
commits between them change only records and documents. The run built
both levels and the ECO to GDS with ``make``'s own rules, signed off the
partition, the released top and the ECO'd top, ran the IR drop of each
under memory BIST and then every own check, in the target's order, with no
step run by hand and no stage reused from another build.

An earlier attempt from a fresh clone of commit 34634db, which holds the
same design files, was cut off in the ECO'd top's sign-off when its
machine was shut down. Its partition and released top had ended as below.
Its build went with the machine, and it is not counted here.

The three layouts' DEFs are the same files as those of the development
build, of the pieced sign-off of commits f6f6af3 and 7ac85e3
(`first sign-off of release 1.3 <signoff_status_reset.rst>`_) and of its
release run (sha256 ``ad79440c5e27`` for the partition, ``b661380af1fe``
for the released top and ``6acca3aa0a81`` for the ECO'd top). The layout
pictures drawn from this run's DEFs by ``scripts/picture.py`` are the same
files as those committed in ``doc/images``. ``runs/signoff.csv`` as this
run wrote it is the same file as before, since every recorded figure came
out the same. The hand-off ``MANIFEST`` names commit e9a0ffc for every
view, with no local changes.

Verdicts
========

::

    SIGNOFF PASS rxlink: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN tormentil (not signed off): 29 passed; open: slack; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PARTIAL rxlink_bist (not signed off): 2 passed; ...
    SIGNOFF PARTIAL tormentil_bist (not signed off): 2 passed; ...
    SIGNOFF PASS tormentil_block_gap: 31 passed; not applicable: rebuilt, faults, record
    SIGNOFF PARTIAL tormentil_block_gap_bist (not signed off): 2 passed; ...

The BIST configurations run only power and IR drop (``--only power,ir``),
so they end PARTIAL by design. The released top is the ECO's frozen start
and keeps release 1.1's layout; in capture it misses ``scan_en`` at the
falling-edge TDO flop, which signoff/pending lists::

    OPEN  slack        83 of 84 items passed, 1688 s
            fail setup/capture/slow_1p08V_125C: -0.81535 ns (at least 0), scan_en to u_tap.tdo$_DFF_NP0_/SCE; 1 of 20725 endpoints miss, by 0.8154 ns in all

The ECO'd top's lines::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  frozen       6 of 6 items passed, 306 s
    PASS  equiv        6 of 6 items passed, 553 s
    PASS  slack        84 of 84 items passed, 1115 s
    PASS  bench        17 of 17 items passed, 1440 s
    PASS  lvs          12 of 12 items passed, 1445 s
    PASS  ir           2 of 2 items passed, 1972 s
    PASS  clocks       44 of 44 items passed, 2383 s
    PASS  gatesim      24 of 24 items passed, 2912 s
    PASS  drc          3 of 3 items passed, 3243 s
    PASS  mutants      2 of 2 items passed, 3526 s
    PASS  goals        6 of 6 items passed, 0 s

Figures
=======

From the three sign-off reports of this run:

==============================  =============  ==================  ===================
figure                          ``rxlink``     released top        ECO'd ``tormentil``
==============================  =============  ==================  ===================
setup / hold, ns                +0.353 /       -0.815 (capture,    +0.089 / +0.158
                                +0.163         TDO) / +0.162
capture setup, slow corner, ns  +1.839         -0.815              +1.891
timed endpoints, exceptions     57,941 / 9     66,466 / 16         66,851 / 16
lines / branches                99.2% / 97.6%  99.4% / 97.4%       99.4% / 97.5%
mutants, all / control          86.7% / 90.0%  93.3% / 95.0%       90.0% / 95.0%
IR drop, workload               0.05%          0.37%               0.37%
power, workload                 66.5 mW        329.1 mW            329.7 mW
die, um2                        2,349,612      12,570,678          12,570,678
==============================  =============  ==================  ===================

The ECO'd top's frozen check and goals: cells added 698 (goal at most 800),
moved 0 (goal 0), resized 0, removed 99, nets rerouted 1,466 (goal at most
1,500). Its mutant survivors are 19 (``u_link2.xform_tail``), 20
(``u_smem_port.request``), 27 (``u_ref_in.last_ref``) and 104
(``u_mbist_ctl.idle``), as in the first sign-off of release 1.3.

Own checks
==========

On release 1.1's levels (``make verify``): scan shift through every chain
of both levels (1,871 to 1,876 flops at the top), four-state control
outputs, netlist memory BIST (IDCODE 0x17AE1001, 5,244 cycles) and the
views check pass. Flat timing passes every mode but capture at the slow
corner, which ends OPEN on the listed miss::

    flat: capture  slow  setup from scan_en   -0.814 over 59952 endpoints, scan enables reached 29976 of 29976, worst to u_tap.tdo$_DFF_NP0_/SCE
    flat: OPEN tormentil_flat_capture_slow, listed in signoff/pending

``make correlation``: partition setup mean -12 ps and spread 21 ps, released
top mean -3 ps and spread 32 ps, over the 200 worst endpoints.

On release 1.3 (``make verify-block-gap``), every check passed::

    netlist: tormentil chain  8: 1880 flops (u_link0 369, u_link1 369, u_link2 369, u_link3 369, own 404), 7 lockup latches, 0 inversions
    scan: tormentil PASS
    xcheck: tormentil PASS
    bist: IDCODE 0x27ae1001
    bist: MBIST_STATUS 0x00000003 after 5244 cycles
    flat: func     slow  setup WNS    0.096 TNS      0.000   hold WNS    0.317 TNS      0.000
    flat: func     fast  setup WNS    2.596 TNS      0.000   hold WNS    0.137 TNS      0.000
    flat: capture  slow  setup from scan_en    1.893 over 60022 endpoints, scan enables reached 30011 of 30011, worst to u_tap.tdo$_DFF_NP0_/SCE
    flat: capture  slow  hold from scan_en    0.771 over 30011 endpoints, scan enables reached 30011 of 30011, worst to u_regif.cfg_delta[22]$_DFFE_PP0P_/SCE
    flat: capture  fast  hold from scan_en    0.253 over 30011 endpoints, scan enables reached 30011 of 30011, worst to u_regif.cfg_delta[22]$_DFFE_PP0P_/SCE
    views_check: PASS
    verify-block-gap: every check passed

``make correlation-block-gap``::

    correlation: tormentil func setup at slow_1p08V_125C, 200 worst endpoints of sign-off: worst +0.089 ns in sign-off, +0.096 ns in the flow; flow minus sign-off mean -0.004, spread 0.049, from -0.112 to +0.170 ns
    correlation: tormentil func hold at fast_1p32V_m40C, 200 worst endpoints of sign-off: worst +0.158 ns in sign-off, +0.137 ns in the flow; flow minus sign-off mean -0.000, spread 0.003, from -0.023 to +0.002 ns

The setup spread is 49 ps against the own check's 50 ps.

``make survivors`` passed: the survivor proofs (their faulty copies fail as
they must), the memory BIST defect cases of mutants 25 and 102, and the
block interval flag's proof, whose faulty register file is not proved.

What this run does not show
===========================

- ``make signoff`` lists a failed step only when a command exits with an
  error. The released top's OPEN verdict and ``make verify``'s OPEN flat
  timing are not in that list; they are read above.
- No release run (``signoff run --release``) was made on this build; the
  release run of release 1.3 is the one on the build of the first sign-off
  (`release 1.3 <release_1_3.rst>`_), whose layouts' DEFs are the same
  files.
