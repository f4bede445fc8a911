=================
Run: release 1.1
=================

After the whole sign-off of commit 42b63fd (the third run of the closure
record), the release bars were applied to the same build at both levels,
partition first:

::

    signoff run signoff/rxlink.toml --release -j 14 -D build=build --out build/signoff/release_rxlink
    signoff run signoff/tormentil.toml --release -j 14 -D build=build --out build/signoff/release_tormentil

in the clone at commit 42b63fd, on the layouts, views and netlists that its
``make signoff`` had built (THREADS = 4), with nothing in the clone changed
but the two files that the record run writes (``runs/signoff.csv`` and
``signoff/rxlink_bist_power.toml``, committed as written).

Partition
=========

::

    PASS  bench        14 of 14 items passed, 120 s
    PASS  slack        72 of 72 items passed, 183 s
    PASS  coverage     3 of 3 items passed, 205 s
    PASS  ir           2 of 2 items passed, 437 s
    PASS  mutants      2 of 2 items passed, 458 s
            pass all: 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
            pass control: 80 % (at least 70), 16 of 20 caught (2 others proved equivalent)
    PASS  lvs          11 of 11 items passed, 526 s
    PASS  drc          3 of 3 items passed, 560 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  rtl          7 of 7 items passed, 687 s
            note: not a full proof: 259 of 19538 compare points rest on 20000 random cycles
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS rxlink: 30 passed; not applicable: frozen, rebuilt, levels, faults

(the ``pass`` lines are the mutant check's items as its report gives them;
the run prints only the check's line). At a release only the design's own
bench counts: it now kills 26 of the 30 mutants, mutant 28
(``u_xform.busy_q`` never reset) among them, since the bench's
``test_mode`` run bounds memory BIST after a reset within 4 cycles of its
end after a reset in idle (commit 9d42386). The survivors are 6, 22, 25, 29
(all) and 96, 102, 106, 107 (control); 96 and 107 are killed by the
partition's port bench, which counts only in the whole sign-off. Lines and
branches covered by the design's own bench are 98.9% and 97.3%.

Top
===

::

    PASS  bench        16 of 16 items passed, 119 s
    PASS  electrical   37 of 37 items passed, 145 s
    PASS  slack        84 of 84 items passed, 153 s
    PASS  coverage     3 of 3 items passed, 220 s
    PASS  ir           2 of 2 items passed, 762 s
    PASS  mutants      2 of 2 items passed, 831 s
            pass all: 93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent, 1 set aside)
            pass control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent, 2 set aside)
    PASS  rtl          7 of 7 items passed, 905 s
            note: not a full proof: 78 of 21738 compare points rest on 20000 random cycles
    PASS  drc          3 of 3 items passed, 1008 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  lvs          12 of 12 items passed, 1035 s
    PASS  levels       1 of 1 items passed, 0 s
            pass rxlink: build/signoff/release_rxlink/report.json says PASS
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS tormentil: 31 passed; not applicable: frozen, rebuilt, faults

The top's survivors are 18 and 27 (all) and 104 (control), as in the whole
sign-off.

Verdict
=======

Release 1.1 is made from commit 42b63fd and its layouts, and it is signed
off at the release bars: ``SIGNOFF PASS`` at both levels. The release bars
leave out the kit's extra DRC rules, as the notes say; the whole sign-off
of the same build ran 862 KLayout rules at each level (DRC 3 of 3, in
1,202 s and 2,647 s). Neither run checked metal or active density (both
notes say "density was not checked"), and the layouts hold no density fill
shapes; the chip's fill has to cover the block.

The hand-off views are those that the ``make signoff`` run built in its
build folder (``build/handoff/`` with its ``MANIFEST``, 26 files). The
``MANIFEST`` names commit 42b63fd without local changes: the views are now
built before the record run writes its two files.
