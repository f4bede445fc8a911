===============================
Run: whole sign-off of the top
===============================

``signoff run signoff/tormentil.toml -j 8 --record`` ran every check on the
top's ECO layout with the partition's views and GDS (layouts of commit
98472a0, files of commit 200c9d2, RTL of the freeze at 28388f8), in 47
minutes, after the partition's own whole run. Its figures are recorded in
``runs/signoff.csv``. Lines from the report::

    PASS  drc          3 of 3 items passed, 2790 s
    PASS  lvs          12 of 12 items passed, 1281 s
    PASS  routing, antenna, placement, macros, grid, power
    PASS  ir           2 of 2 items passed
    PASS  slack        84 of 84 items passed
    PASS  electrical   37 of 37 items passed
    PASS  crossings    14 of 14 items passed
    PASS  clocks 44 of 44, corners, parasitics, sdc, constrained, exceptions
    PASS  equiv, rtl, structure, size, bench, gatesim, coverage, mutants
    OPEN  levels       0 of 1 items passed
            fail rxlink: build/signoff/rxlink/report.json says OPEN
    OPEN  goals        1 of 2 items passed
            fail bench_block_cycles: 4733 (at most 3200)
    SIGNOFF OPEN tormentil (not signed off): 28 passed; open: levels, goals

Both open items come from the block time. The partition's run ends OPEN on
it, which the top's ``levels`` check does not count as passed.

==========================  ================  ====================
figure                      value             limit
==========================  ================  ====================
cells, all levels           163,276
top's own cells             34,700 (sign-off  78,000
                            count), 36,134
                            synthesized
die                         4,625.28 x
                            2,721.60 um
power, workload             251.6 mW
static IR drop, workload    0.265% VDD,       0.6%
                            0.234% VSS
setup, hold                 +0.144, +0.169    0
clock latency, skew         3.295, 0.299 ns
signal wire                 3.71 m
router violations           0                 0
coverage, lines, branches   99.3%, 98.3%      90%
mutants, all, control       86.7%, 90.0%      85%, 70%
==========================  ================  ====================

The worst setup path in ``func`` runs from ``u_link1/scan_out[8]`` to
``u_link2/scan_in[8]`` under the scan ports' functional budget.

Against the previous whole run (layouts of commit fe6c725), setup went from
-0.127 to +0.144 ns, the 13 bare ports and the three scan-stitch crossings
are gone, and the drop fell from 1.07% to 0.27%. The changes are in the
records `top timing closure <top_closure.rst>`_, `top scan stitch
<top_scan.rst>`_ and `IR drop <ir_drop.rst>`_.

Four mutants survive in the top's draw over all modules (7, 18, 19, 27) and
two in its control draw (93, 106), with two set aside (91, 103). They were
not analysed further; the partition's survivors are in `mutants
<mutants.rst>`_.
