===================================================
Run: whole sign-off of the partition, block schedule
===================================================

``make signoff THREADS=12`` from a clone at commit 9d36b76 (RTL frozen at
41471f4), on the layouts that ``make ci`` built there from a clean build
folder. It was run without ``--record``, so runs/signoff.csv still holds the
figures of the earlier RTL. The partition's run ended::

    PASS  drc          3 of 3 items passed, 1114 s
    FAIL  goals        2 of 3 items passed, 0 s
            fail die_area_um2: 2.3662e+06 (at most 2.35e+06)
    FAIL  record       9 of 17 items passed, 0 s
            fail bench_block_cycles: 3185, recorded as 4733 (within 94.7)
            fail cell_area_um2: 7.37e+05, recorded as 7.0699e+05 (within 1.41e+04)
            fail power_mw: 65.919, recorded as 51.033 (within 1.02)
            fail setup_slack_ns: 0.2263, recorded as 0.6405 (within 0.16)
            fail synth_cells: 35136, recorded as 33165 (within 663)
    SIGNOFF FAIL rxlink (not signed off): 28 passed; failed: goals, record; not applicable: frozen, rebuilt, levels, faults

Every other check passed, among them bench (14 of 14, ``block_cycles``
3,185), coverage, mutants, equivalence, crossings, slack (72 of 72, setup
+0.226 ns), electrical, IR, DRC and LVS.

Diagnosis. The goal's miss is the outline at 62% of the new RTL's cells (a
die of 2,366,250 um2 at 61.9%), which the goal set for the earlier RTL does
not allow; it is listed in signoff/pending from the next commit on. The
record's misses are the new RTL's figures against the earlier RTL's, which a
run with ``--record`` renews; that run has not been made. Power rose from
51.0 to 65.9 mW because the block schedule keeps the engine and the weight
SRAMs busy for more of each block.

Not run here: the top's whole sign-off was started after this run and its
result is not recorded; flat timing, scan shift, four-state and netlist BIST
on these layouts were not run.
