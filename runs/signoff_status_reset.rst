=====================================================
Run: first sign-off of release 1.3, in two parts
=====================================================

One ``make signoff SIGNOFF_FLAGS=--record THREADS=4`` started from a fresh
clone of commit f6f6af3 with an empty build folder at 11:58 UTC. It built
both levels and the ECO, signed off the partition and the released top and
ran the IR drop of both under memory BIST. The ECO'd top's sign-off then
found no design files, because ``make block-gap`` no longer built the
patched sources once the cone stage took its cones from release 1.2's
synthesis:

::

    FAIL  design       2 of 4 items passed, 0 s
            fail files: 36 named files do not exist: build/block_gap/src/rtl/common/xform_pkg.sv, ...

The run was stopped at 14:03. Commit 7ac85e3 adds the patched sources and
their synthesis to ``make block-gap``. The clone was fast-forwarded to it,
with the record's rows of the partition and the released top kept in
runs/signoff.csv, and ``make block-gap release-1-3-folder`` patched the
sources and synthesized them. No layout stage ran again, since every
stage's key was unchanged. The remaining steps of ``make signoff`` then ran
on that build with the target's own commands (14:04 to 15:05): the ECO'd
top's sign-off with ``--record``, its IR drop under memory BIST,
``make verify``, ``make correlation``, ``make verify-block-gap``,
``make survivors`` and ``make correlation-block-gap``. The own checks ran
beside the ECO'd top's sign-off. So release 1.3 was signed off from a clean
checkout and build, but not by one uninterrupted ``make signoff``.

The ECO layout's DEF is the same file as that of the development build
(sha256 6acca3aa0a81), and the partition's and the released top's are the
same as there too.

Verdicts
========

::

    SIGNOFF PASS rxlink: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN tormentil (not signed off): 29 passed; open: slack; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PARTIAL rxlink_bist (not signed off): 2 passed; ...
    SIGNOFF PARTIAL tormentil_bist (not signed off): 2 passed; ...
    SIGNOFF PASS tormentil_block_gap: 31 passed; not applicable: rebuilt, faults, record
    SIGNOFF PARTIAL tormentil_block_gap_bist (not signed off): 2 passed; ...

The released top is the ECO's start and keeps release 1.1's layout. Now
that capture times ``scan_en``, it misses at the TDO flop, which
signoff/pending lists::

    OPEN  slack        83 of 84 items passed, 1116 s
            fail setup/capture/slow_1p08V_125C: -0.81535 ns (at least 0), scan_en to u_tap.tdo$_DFF_NP0_/SCE; 1 of 20725 endpoints miss, by 0.8154 ns in all

Its flat timing in ``make verify`` ends OPEN on the same miss::

    flat: capture  slow  setup from scan_en   -0.814 over 59952 endpoints, scan enables reached 29976 of 29976, worst to u_tap.tdo$_DFF_NP0_/SCE
    flat: OPEN tormentil_flat_capture_slow, listed in signoff/pending

The ECO'd top's lines::

    PASS  design       14 of 14 items passed, 2 s
    PASS  equiv        6 of 6 items passed, 387 s
    PASS  frozen       6 of 6 items passed, 436 s
    PASS  bench        17 of 17 items passed, 876 s
    PASS  slack        84 of 84 items passed, 877 s
    PASS  lvs          12 of 12 items passed, 1149 s
    PASS  ir           2 of 2 items passed, 1730 s
    PASS  coverage     3 of 3 items passed, 1818 s
    PASS  rtl          7 of 7 items passed, 2715 s
    PASS  gatesim      24 of 24 items passed, 2765 s
    PASS  drc          3 of 3 items passed, 2776 s
    PASS  mutants      2 of 2 items passed, 3222 s
    PASS  goals        6 of 6 items passed, 0 s

Its figures: setup +0.089 ns and hold +0.158 ns over every mode and
corner, capture +1.891 ns setup at the slow corner, cells added 698 (696
in release 1.2, and the mend's two), none moved or resized, 99 removed,
nets rerouted 1,466 (1,460 in release 1.2; the mend took up and routed
seven nets), lines 99.4% and branches 97.5%, mutants 90.0% (27 of
30) and 95.0% (19 of 20), IR drop 0.37%. The mutant draw follows the
sources, so the mended RTL drew survivors 19 (``u_link2.xform_tail`` in
the partition's RTL) and 20 (``u_smem_port.request``) beside 27 and 104,
which release 1.2 had too. Neither new survivor has a test or proof yet.

Figures
=======

==============================  =============  ==================  ===================
figure                          ``rxlink``     released top        ECO'd ``tormentil``
==============================  =============  ==================  ===================
setup / hold, ns                +0.353 /       -0.815 (capture,    +0.089 / +0.158
                                +0.163         TDO) / +0.162
timed endpoints, exceptions     57,941 / 9     66,466 / 16         66,851 / 16
bench items                     14             16                  17
IR drop, workload / BIST        0.05% / 0.03%  0.37% / 0.18%       0.37% / 0.18%
power, workload                 66.5 mW        329.1 mW            329.7 mW
==============================  =============  ==================  ===================

The partition's timed endpoints rose from 52,044 and its exceptions fell
from 10, because capture no longer holds ``scan_en``.

Own checks
==========

On release 1.1's levels (``make verify``): scan shift through every chain of
both levels, four-state control outputs, netlist memory BIST (IDCODE
0x17AE1001, 5,244 cycles) and the views check pass, and flat timing is OPEN
as above (capture at the fast corner passes, +1.393 ns from ``scan_en``).
Correlation (``make correlation``): partition mean -12 ps and spread
21 ps, released top mean -3 ps and spread 32 ps.

On release 1.3 (``make verify-block-gap``), every check passed:

    netlist: tormentil chain  8: 1880 flops (u_link0 369, u_link1 369, u_link2 369, u_link3 369, own 404), 7 lockup latches, 0 inversions
    scan: tormentil PASS
    xcheck: tormentil PASS
    bist: MBIST_STATUS 0x00000003 after 5244 cycles
    flat: func     slow  setup WNS    0.096 TNS      0.000   hold WNS    0.317 TNS      0.000
    flat: func     fast  setup WNS    2.596 TNS      0.000   hold WNS    0.137 TNS      0.000
    flat: capture  slow  setup from scan_en    1.893 over 60022 endpoints, scan enables reached 30011 of 30011, worst to u_tap.tdo$_DFF_NP0_/SCE
    flat: capture  slow  hold from scan_en    0.771 over 30011 endpoints, scan enables reached 30011 of 30011, worst to u_regif.cfg_delta[22]$_DFFE_PP0P_/SCE
    flat: capture  fast  hold from scan_en    0.253 over 30011 endpoints, scan enables reached 30011 of 30011, worst to u_regif.cfg_delta[22]$_DFFE_PP0P_/SCE
    views_check: PASS
    verify-block-gap: every check passed

Setup from ``scan_en`` counts each scan enable twice, from its own clock's
copy and from the other clocks' copies under their bound.

``make survivors`` passed, and ``make correlation-block-gap`` gave
setup mean -4 ps and spread 49 ps over the 200 worst endpoints, against
the own check's 50 ps, and hold mean 0 ps and spread 3 ps.
