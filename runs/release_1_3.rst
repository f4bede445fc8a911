=================
Run: release 1.3
=================

After the whole sign-off of release 1.3 ("Whole sign-off of release 1.3"),
the release bars were applied to the same build, partition first:

::

    signoff run signoff/rxlink.toml --release -j 6 -D build=build --out build/signoff/release_rxlink
    signoff run signoff/tormentil_block_gap.toml --release -j 8 -D build=build --out build/signoff/release_tormentil_block_gap

in the clone of the whole sign-off. The partition's run started at 12:52
UTC at commit f6f6af3, once the partition's sign-off had passed and while
``make signoff`` ran the released top's, and ended at 13:17. The ECO's run
started at 15:03 at commit 7ac85e3, once the ECO'd top's sign-off had
passed and written its rows into runs/signoff.csv (committed as written),
and ended at 15:27. Commit 7ac85e3 changes only the ECO's build (it makes
the patched sources again), and no layout, view or netlist changed between
the two runs.

Partition
=========

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 11 s
    PASS  placement    3 of 3 items passed, 38 s
    PASS  structure    7 of 7 items passed, 43 s
    PASS  grid         7 of 7 items passed, 214 s
    PASS  antenna      1 of 1 items passed, 554 s
    PASS  parasitics   3 of 3 items passed, 580 s
    PASS  electrical   37 of 37 items passed, 580 s
    PASS  corners      18 of 18 items passed, 582 s
    PASS  slack        72 of 72 items passed, 583 s
    PASS  equiv        6 of 6 items passed, 659 s
    PASS  routing      6 of 6 items passed, 675 s
    PASS  power        3 of 3 items passed, 702 s
    PASS  lvs          11 of 11 items passed, 785 s
    PASS  exceptions   3 of 3 items passed, 820 s
    PASS  bench        14 of 14 items passed, 821 s
    PASS  constrained  33 of 33 items passed, 821 s
    PASS  clocks       20 of 20 items passed, 821 s
    PASS  sdc          38 of 38 items passed, 822 s
    PASS  crossings    7 of 7 items passed, 852 s
    PASS  coverage     3 of 3 items passed, 888 s
    PASS  gatesim      22 of 22 items passed, 924 s
    PASS  macros       11 of 11 items passed, 925 s
    PASS  ir           2 of 2 items passed, 939 s
    PASS  drc          3 of 3 items passed, 1030 s
    PASS  rtl          7 of 7 items passed, 1132 s
    PASS  mutants      2 of 2 items passed, 1146 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS rxlink: 30 passed; not applicable: frozen, rebuilt, levels, faults

Both mutant items pass at the release bars with the design's own bench,
86.7% and 80.0%, as at releases 1.1 and 1.2.

ECO'd top
=========

::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 8 s
    PASS  structure    7 of 7 items passed, 42 s
    PASS  antenna      1 of 1 items passed, 75 s
    PASS  placement    3 of 3 items passed, 101 s
    PASS  grid         7 of 7 items passed, 134 s
    PASS  equiv        6 of 6 items passed, 196 s
    PASS  bench        17 of 17 items passed, 271 s
    PASS  parasitics   3 of 3 items passed, 285 s
    PASS  electrical   37 of 37 items passed, 287 s
    PASS  corners      18 of 18 items passed, 294 s
    PASS  slack        84 of 84 items passed, 298 s
    PASS  frozen       6 of 6 items passed, 322 s
    PASS  crossings    14 of 14 items passed, 327 s
    PASS  macros       15 of 15 items passed, 541 s
    PASS  coverage     3 of 3 items passed, 583 s
    PASS  power        5 of 5 items passed, 603 s
    PASS  exceptions   3 of 3 items passed, 747 s
    PASS  clocks       44 of 44 items passed, 752 s
    PASS  gatesim      24 of 24 items passed, 753 s
    PASS  constrained  33 of 33 items passed, 754 s
    PASS  routing      6 of 6 items passed, 807 s
    PASS  sdc          40 of 40 items passed, 834 s
    PASS  ir           2 of 2 items passed, 916 s
    PASS  drc          3 of 3 items passed, 1188 s
    PASS  lvs          12 of 12 items passed, 1203 s
    PASS  rtl          7 of 7 items passed, 1218 s
    PASS  mutants      2 of 2 items passed, 1324 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS tormentil_block_gap  32 passed; not applicable  rebuilt, faults

Mutants 90.0% (27 of 30) and 95.0% (19 of 20). The survivors are 19
(``u_link2.xform_tail``), 20 (``u_smem_port.request``), 27 and 104; 19 and
20 are new draws of the mended sources and have no test or proof yet.

Verdict
=======

Both runs end SIGNOFF PASS, so release 1.3 (commit 7ac85e3, hand-off views
built at commit f6f6af3) is signed off at the release bars.

The uninterrupted whole sign-off of release 1.3, from a clean checkout of
commit e9a0ffc, is recorded in
`whole sign-off of release 1.3, uninterrupted <signoff_release_1_3.rst>`_;
its layouts' DEFs are the same files as those of this build.
