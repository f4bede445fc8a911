====================================
Run: whole sign-off of the partition
====================================

``signoff run signoff/rxlink.toml -j 8 --record`` ran every check on the
partition's ECO layout (layouts of commit 98472a0, files of commit 0cf2bab,
RTL of the freeze at 28388f8), in 26 minutes. Its figures are recorded in
``runs/signoff.csv``. Lines from the report::

    PASS  drc          3 of 3 items passed, 1568 s
    PASS  lvs          11 of 11 items passed, 614 s
    PASS  routing, antenna, placement, macros, grid
    PASS  slack        72 of 72 items passed
    PASS  electrical   37 of 37 items passed
    PASS  power, ir, clocks, corners, parasitics, sdc, constrained, exceptions
    PASS  equiv, rtl, structure, crossings, size
    PASS  bench, gatesim 22 of 22, coverage, mutants
    OPEN  goals        1 of 2 items passed
            fail bench_block_cycles: 4733 (at most 3200) [open: ...]
    SIGNOFF OPEN rxlink (not signed off): 28 passed; open: goals

The run ends SIGNOFF OPEN on the block time alone, which stands in the
pending list.

==========================  ================  ====================================
figure                      value             limit or target
==========================  ================  ====================================
synthesized cells           33,165            72,000
die                         2,357,929 um2
utilization                 60.8%             62%
setup slack, every mode     +0.641 ns         0
hold slack, every mode      +0.165 ns         0
clock latency, skew         1.978, 0.291 ns
power, workload             51.0 mW
static IR drop              0.042%            1.0%
signal wire                 2.93 m
router violations           0                 0
coverage, lines, branches   99.2%, 98.4%      90%
mutants, all, control       86.7%, 90.0%      85%, 70%
block_cycles                4,733             3,200 (miss)
mbist_cycles                5,256             39,999
==========================  ================  ====================================

Against the previous whole run (layouts of commit fe6c725) hold rose from
+0.012 to +0.165 ns, as the flow now repairs hold at the fast corner too.
The cell count is sign-off's own; synthesis reports 33,171 with the clock
gates and lockup latches.

Four mutants survive in the draw over all modules (5, 22, 25, 28) and two
in the control draw (102, 106), with one set aside (92). Each one changes nothing that the ports can show with
fault-free SRAM models: a job flag that a later flag always follows, a read
enable raised during writes whose data nobody uses, a BIST address step
that a fault-free SRAM passes either way, and a word counter that wraps to
zero after every correction. No proof was made for them.

The IR figure is fed over the partition's TopMetal1 pins, as the partition
is supplied in the top. The drop under memory BIST is in the record
`IR drop <ir_drop.rst>`_.
