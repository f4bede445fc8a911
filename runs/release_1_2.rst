=================
Run: release 1.2
=================

After the whole sign-off of commit 156ae9e ("Third whole sign-off with the
block interval ECO"), the release bars were applied to the same build,
partition first:

::

    signoff run signoff/rxlink.toml --release -j 8 -D build=build --out build/signoff/release_rxlink
    signoff run signoff/tormentil_block_gap.toml --release -j 10 -D build=build --out build/signoff/release_tormentil_block_gap

in the clone at commit 156ae9e, on the layouts, views and netlists that its
``make signoff`` had built (THREADS = 4). The partition's run started at
00:35 UTC, while ``make signoff`` was running the ECO'd top's sign-off,
with nothing in the clone changed, and ended at 00:52. The ECO's run
started at 01:41, once the ECO'd top's sign-off had passed and while
``make signoff`` ran its own checks (which passed at 01:53), and ended at
02:03; by then the record run had written runs/signoff.csv's ECO rows
(committed as written), the only change in the clone.

Partition
=========

::

    PASS  coverage     3 of 3 items passed, 431 s
    PASS  slack        72 of 72 items passed, 491 s
    PASS  bench        14 of 14 items passed, 607 s
    PASS  drc          3 of 3 items passed, 777 s
    PASS  ir           2 of 2 items passed, 896 s
    PASS  rtl          7 of 7 items passed, 934 s
    PASS  mutants      2 of 2 items passed, 952 s
    PASS  lvs          11 of 11 items passed, 974 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS rxlink: 30 passed; not applicable: frozen, rebuilt, levels, faults

Both mutant items pass at the release bars with the design's own bench:
86.667% (26 of 30 caught) and 80% (16 of 20 caught), as at release 1.1.

ECO'd top
=========

::

    PASS  bench        17 of 17 items passed, 168 s
    PASS  slack        84 of 84 items passed, 225 s
    PASS  frozen       6 of 6 items passed, 345 s
    PASS  coverage     3 of 3 items passed, 356 s
    PASS  ir           2 of 2 items passed, 984 s
    PASS  mutants      2 of 2 items passed, 1268 s
    PASS  drc          3 of 3 items passed, 1278 s
    PASS  rtl          7 of 7 items passed, 1292 s
    PASS  lvs          12 of 12 items passed, 1303 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS tormentil_block_gap: 32 passed; not applicable: rebuilt, faults

The mutant items: 93.333% (28 of 30 caught) and 95% (19 of 20 caught).
The ECO's goals (cells added 696, cells moved 0, nets rerouted 1,460)
pass. The DRC notes say again that density was not checked, and that the
kit's extra rules were not run, since the release holds over 10,000 cells.

Verdict
=======

Release 1.2 passes the release bars: SIGNOFF PASS for ``rxlink`` (30
checks) and for ``tormentil_block_gap`` (32 checks). Its hand-off
MANIFEST (``build/release_1_2/handoff/MANIFEST`` of that build) names
commit 156ae9e for all 26 views, without local changes.
