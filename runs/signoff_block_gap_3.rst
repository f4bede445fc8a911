========================================================
Run: third whole sign-off with the block interval ECO
========================================================

One ``make signoff SIGNOFF_FLAGS=--record THREADS=4`` from a fresh clone of
commit 156ae9e with an empty build folder took 182 minutes (22:51 to 01:53
UTC, from the launch and the log's last write). It built both levels and the ECO, ran
the sign-off command on the partition, the released top and the ECO'd top,
the IR drop of each under memory BIST, and every own check on release 1.1
and on release 1.2. Its figures are in runs/signoff.csv, committed as the
run wrote them, and ``make`` ended with ``signoff: every step passed``. The
clone lay in the folder beside the checkout, so the specification's lock
was found and ``lock`` passed at every level.

The ECO stage's step figures in this run's log (nets given their released
wiring back, nets taken up, each shielding round's slack) equal those of a
development build of the same flow made before it was committed (see
"Block interval ECO", attempt 8). The build of both released levels and of
the ECO took 17 minutes of the run on this machine; the sign-off runs took
the rest.

Verdicts
========

::

    SIGNOFF PASS rxlink: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS tormentil: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PARTIAL rxlink_bist (not signed off): 2 passed; ...
    SIGNOFF PARTIAL tormentil_bist (not signed off): 2 passed; ...
    SIGNOFF PASS tormentil_block_gap: 31 passed; not applicable: rebuilt, faults, record
    SIGNOFF PARTIAL tormentil_block_gap_bist (not signed off): 2 passed; ...

    signoff: every step passed

The BIST runs are ``--only power,ir`` by design (IR drop under memory
BIST). The ECO's lines::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       6 of 6 items passed, 311 s
    PASS  bench        17 of 17 items passed, 1297 s
    PASS  slack        84 of 84 items passed, 1988 s
    PASS  lvs          12 of 12 items passed, 2100 s
    PASS  coverage     3 of 3 items passed, 2135 s
    PASS  ir           2 of 2 items passed, 2669 s
    PASS  clocks       44 of 44 items passed, 2940 s
    PASS  drc          3 of 3 items passed, 3157 s
    PASS  mutants      2 of 2 items passed, 3672 s
    PASS  goals        6 of 6 items passed, 0 s

Figures
=======

==============================  =============  =============  ===================
figure                          ``rxlink``     ``tormentil``  ECO'd ``tormentil``
==============================  =============  =============  ===================
setup / hold, ns                +0.353 /       +0.107 /       +0.089 / +0.158
                                +0.163         +0.162
IR drop, workload / BIST        0.05% / 0.03%  0.37% / 0.18%  0.37% / 0.18%
lines / branches                99.2% / 97.6%  99.4% / 97.4%  99.4% / 97.5%
mutants, all / control          86.7% / 90.0%  93.3% / 95.0%  93.3% / 95.0%
power, workload                 66.5 mW        329.1 mW       329.7 mW
cells added / removed /                                       696 / 99 / 0 / 0
resized / moved
nets rerouted                                                 1,460 (goal 1,500)
==============================  =============  =============  ===================

Own checks
==========

``make verify`` on release 1.1 and ``make verify-block-gap`` on release
1.2 passed every part:

- scan shift through every chain: 16 chains of 1,871 to 1,880 flops on
  release 1.2;
- four-state control outputs: 14 outputs over 2,000 cycles;
- netlist memory BIST through the TAP: IDCODE 0x17AE1001 on release 1.1 and
  0x27AE1001 on release 1.2, 5,244 cycles each;
- flat timing in every mode and corner: ``func`` setup at the slow corner
  +0.149 ns on release 1.1 and +0.096 ns on release 1.2, hold at the fast
  corner +0.137 ns on release 1.2;
- the views against their layouts, the integration tables included.

``make correlation`` and ``make correlation-block-gap`` (flow against
sign-off, 200 worst setup endpoints at the slow corner): partition mean
-12 ps, spread 21 ps; top -3 ps, 32 ps; ECO'd top -4 ps, 49 ps, all within
the own check's 50 ps (the ECO'd top by 1 ps). ``make survivors`` passed
both proofs and their faulty copies, the defect cases on mutants 25 and
102, and the ECO's flag proof (its faulty copy fails induction, as it
must).

The release run of both configurations on this build is recorded in
"Release 1.2".
