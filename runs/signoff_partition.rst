====================================
Run: whole sign-off of the partition
====================================

``signoff run signoff/rxlink.toml -j 6 --record`` ran every check on the
partition's ECO layout (layouts of commit fe6c725, the constraints and
pending list of fc4dd56), in about 15 minutes. Its figures are recorded in
``runs/signoff.csv``. Lines from the report::

    PASS  drc, lvs, routing, antenna, placement, macros, grid
    PASS  slack        72 of 72 items passed
    PASS  electrical   37 of 37 items passed
    PASS  power, ir, clocks, corners, parasitics, sdc, constrained, exceptions
    PASS  equiv, rtl, structure, crossings, size
    PASS  bench, gatesim 22 of 22, coverage, mutants
    OPEN  goals        1 of 2 items passed
            fail bench_block_cycles: 4733 (at most 3200)
    SIGNOFF FAIL rxlink (not signed off): 28 passed; failed: record; open: goals

``record`` failed only because the pending list still named it, and that
row is gone, so the next whole run ends SIGNOFF OPEN on the block time
alone.

==========================  ================  ====================================
figure                      value             limit or target
==========================  ================  ====================================
synthesized cells           33,165            72,000
die                         2,357,929 um2
utilization                 60.1%             62%
setup slack, every mode     +0.573 ns         0
hold slack, every mode      +0.012 ns         0
clock latency, skew         2.527, 0.179 ns
power, workload             52.5 mW
static IR drop              0.051%            1.0%
signal wire                 2.91 m
router violations           0                 0
coverage, lines, branches   98.9%, 98.1%      90%
mutants, all, control       86.7%, 80.0%      85%, 70%
block_cycles                4,733             3,200 (miss)
mbist_cycles                5,256             39,999
==========================  ================  ====================================

Four mutants survive in the draw over all modules (5, 22, 25, 28) and four
in the control draw. Each one changes nothing that the ports can show with
fault-free SRAM models: a job flag that a later flag always follows, a read
enable raised during writes whose data nobody uses, a BIST address step
that a fault-free SRAM passes either way, and a word counter that wraps to
zero after every correction. No proof was made for them.

The IR figure is fed over the partition's TopMetal1 pins, as the partition
is supplied in the top. The drop under memory BIST was not measured.
