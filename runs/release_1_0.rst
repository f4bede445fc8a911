=================
Run: release 1.0
=================

After the whole sign-off of commit 42367a2 (its own record), the release
bars were applied to the same build at both levels, partition first:

::

    signoff run signoff/rxlink.toml --release -j 14 -D build=build --out build/signoff/release_rxlink
    signoff run signoff/tormentil.toml --release -j 14 -D build=build --out build/signoff/release_tormentil

in the clone at commit 42367a2, on the layouts, views and netlists that its
``make signoff`` had built (THREADS = 4).

Partition
=========

::

    PASS  bench        14 of 14 items passed, 112 s
    PASS  coverage     3 of 3 items passed, 130 s
    PASS  slack        72 of 72 items passed, 175 s
    FAIL  mutants      1 of 2 items passed, 461 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    PASS  lvs          11 of 11 items passed, 515 s
    PASS  drc          3 of 3 items passed, 551 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  rtl          7 of 7 items passed, 677 s
            note: not a full proof: 259 of 19538 compare points rest on 20000 random cycles
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL rxlink (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

The release counts the mutants that the design's own bench kills, and not
those of the partition's bench at its own ports (``[[extra_bench]]``
``rxlink_ports_tb``), which the whole sign-off counts. That bench kills
three mutants that the own bench does not: 28 (``u_xform.busy_q`` never
reset), 96 (a control inversion in ``u_wunit.slot_early``) and 107
(``u_mbist.state`` never reset). Without them the partition's draw reaches
25 of 30 (83.3%) against the bar of 85%; the control draw passes. The
surviving mutants need a better test in the design's own bench; none was
written in this session, and the design is not changed to remove them.

Top
===

::

    PASS  electrical   37 of 37 items passed, 220 s
    PASS  slack        84 of 84 items passed, 232 s
    PASS  coverage     3 of 3 items passed, 271 s
    PASS  ir           2 of 2 items passed, 897 s
    PASS  mutants      2 of 2 items passed, 945 s
    PASS  rtl          7 of 7 items passed, 1181 s
            note: not a full proof: 77 of 21738 compare points rest on 20000 random cycles
    PASS  drc          3 of 3 items passed, 1192 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  lvs          12 of 12 items passed, 1216 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail rxlink: build/signoff/release_rxlink/report.json says FAIL
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL tormentil (not signed off): 30 passed; failed: levels; not applicable: frozen, rebuilt, faults

The top passes every release bar of its own, its mutants included; its
levels check fails because the partition's release run failed.

Verdict
=======

Release 1.0 is made from commit 42367a2 and its layouts, and it is **not
signed off at the release bars**: ``SIGNOFF FAIL`` at both levels, for one
cause, the partition's mutant score with the design's own bench (83.3%
against 85%). The whole sign-off of the same commit, which counts the
partition's port bench, ended ``SIGNOFF PASS`` at both levels. Nothing else
failed at either level. The release bars also leave out the kit's extra
DRC rules and the density check, as the notes say.

The hand-off views are those that the ``make signoff`` run built in its
build folder (``build/handoff/`` with its ``MANIFEST``, 26 files). The
``MANIFEST`` names the commit as ``42367a2-dirty``: the run had written
``runs/signoff.csv`` and ``signoff/rxlink_bist_power.toml`` (its record and
the partition's BIST power) before ``make verify`` built the views; both
files are committed as the run wrote them in commit 3a023cc, and no input
of a view changed.
