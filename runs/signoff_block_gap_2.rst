=========================================================
Run: second whole sign-off with the block interval ECO
=========================================================

One ``make signoff SIGNOFF_FLAGS=--record THREADS=4`` from a fresh clone of
commit 3dd4a1c with an empty build folder took 182 minutes (10,908 s),
beside a ``make ci`` run from another clone for its first 32 minutes. It
built both levels and the ECO, ran the sign-off command on the partition,
the released top and the ECO'd top, the IR drop of each under memory BIST,
and every own check on release 1.1 and on release 1.2. Its figures are in
runs/signoff.csv, committed as the run wrote them (commit ca01196), and
``make`` ended with ``signoff: every step passed``.

The clone lay outside the project's checkout, where the specification's
lock is not found, so the ``lock`` check of each level reads N/A in this
run. The same check, run on its own in the checkout at commit 3dd4a1c
(``signoff run signoff/NAME.toml --only lock``), passed for ``rxlink``,
``tormentil`` and ``tormentil_block_gap``.

The ECO's routed DEF is byte for byte that of attempt 7's development build
in "Block interval ECO", and both released levels' routed DEF files are
byte for byte those of the development build of the same commit.

Verdicts
========

::

    SIGNOFF PASS rxlink: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS tormentil: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
    SIGNOFF PARTIAL rxlink_bist (not signed off): 2 passed; ...
    SIGNOFF PARTIAL tormentil_bist (not signed off): 2 passed; ...
    SIGNOFF OPEN tormentil_block_gap (not signed off): 29 passed; open: goals; not applicable: lock, rebuilt, faults, record
    SIGNOFF PARTIAL tormentil_block_gap_bist (not signed off): 2 passed; ...

    signoff: every step passed

The ``make`` target counts an OPEN verdict as a step that ran; the ECO'd
top is not signed off. The ECO's lines::

    PASS  frozen       6 of 6 items passed, 304 s
    PASS  bench        17 of 17 items passed, 795 s
    PASS  coverage     3 of 3 items passed, 978 s
    PASS  lvs          12 of 12 items passed, 1569 s
    PASS  ir           2 of 2 items passed, 1878 s
    PASS  slack        84 of 84 items passed, 1906 s
    PASS  drc          3 of 3 items passed, 2759 s
    PASS  clocks       44 of 44 items passed, 2931 s
    PASS  mutants      2 of 2 items passed, 3416 s
    OPEN  goals        5 of 6 items passed, 0 s
            fail nets_rerouted: 2708 (at most 1500) [open: 2,708 nets rerouted against the ECO's own goal of 1,500; ...]

Figures
=======

==============================  =============  =============  ===================
figure                          ``rxlink``     ``tormentil``  ECO'd ``tormentil``
==============================  =============  =============  ===================
setup / hold, ns                +0.353 /       +0.107 /       +0.040 / +0.162
                                +0.163         +0.162
IR drop, workload / BIST        0.05% / 0.03%  0.37% / 0.18%  0.37% / 0.18%
lines / branches                99.2% / 97.6%  99.4% / 97.4%  99.4% / 97.5%
mutants, all / control          86.7% / 90.0%  93.3% / 95.0%  93.3% / 95.0%
power, workload                 66.5 mW        329.1 mW       329.7 mW
cells added / removed /                                       696 / 99 / 0 / 0
resized / moved
nets rerouted                                                 2,708 (goal 1,500)
==============================  =============  =============  ===================

Own checks
==========

``make verify`` on release 1.1 and ``make verify-block-gap`` on release
1.2 passed every part:

- scan shift through every chain: 16 chains of 1,871 to 1,880 flops on
  release 1.2 (the top's own segments 399 to 404 flops, mean 401.4);
- four-state control outputs: 14 outputs over 2,000 cycles;
- netlist memory BIST through the TAP: IDCODE 0x17AE1001 on release 1.1 and
  0x27AE1001 on release 1.2, 5,244 cycles each;
- flat timing in every mode and corner: ``func`` at the slow corner
  +0.149 ns setup on release 1.1 and +0.034 ns on release 1.2, hold
  +0.368 ns there;
- the views against their layouts, the integration tables included.

``make correlation`` and ``make correlation-block-gap`` (flow against
sign-off, 200 worst setup endpoints at the slow corner): partition mean
-12 ps, spread 21 ps; top -3 ps, 32 ps; ECO'd top -14 ps, 43 ps, all
within the own check's 50 ps. ``make survivors`` passed both proofs and
their faulty copies, the defect cases on mutants 25 and 102, and the ECO's
flag proof (and its faulty copy, which fails induction as it must).

Not done
========

Release 1.2 was not made: the release bars allow nothing open, and the
ECO's own goal for nets rerouted is missed. ``signoff run --release`` was
not run on this build.
