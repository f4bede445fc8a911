==============================================
Run: whole sign-off of the top, block schedule
==============================================

``signoff run -j 12 signoff/tormentil.toml`` from the clone at commit 9d36b76
(RTL frozen at 41471f4), on the layouts that ``make ci`` built there, with
signoff/pending as of commit e4f42c6, after the partition's whole run
(its own record), without ``--record``. Lines of the run::

    PASS  bench        16 of 16 items passed, 136 s
    PASS  slack        84 of 84 items passed, 217 s
    PASS  crossings    14 of 14 items passed, 221 s
    PASS  coverage     3 of 3 items passed, 265 s
    PASS  clocks       44 of 44 items passed, 368 s
    PASS  gatesim      22 of 22 items passed, 426 s
    PASS  power        5 of 5 items passed, 480 s
    ERROR ir           0 of 2 items passed, 481 s
            error drop/VDD: power.sources: ['TopMetal2', 770.88, 2707.68] lies on no wire of VDD
            error drop/VSS: power.sources: ['TopMetal2', 770.88, 2682.68] lies on no wire of VSS
    PASS  routing      6 of 6 items passed, 766 s
    PASS  mutants      2 of 2 items passed, 893 s
    PASS  rtl          7 of 7 items passed, 1068 s
    PASS  lvs          12 of 12 items passed, 1100 s

Lock, design, size, placement, structure, antenna, grid, equivalence,
parasitics, electrical, corners, constrained, exceptions, SDC and macros
passed as well.

Diagnosis of the IR error. The taller outline moved the top's north supply
rings up by 26.46 um, and the sign-off configuration still named the taps on
the old rings. Commit d70a204 puts them on the rings of the new outline
(2,734.14 um for VDD, 2,709.14 um for VSS). ``signoff run -j 3
signoff/tormentil.toml --only power,ir`` with that configuration on the same
layouts then passed::

    PASS  power        5 of 5 items passed, 156 s
    PASS  ir           2 of 2 items passed, 327 s

with a static drop of 0.361% under the workload (limit 0.6%) and 327.4 mW in
all.

The run ended::

    PASS  drc          3 of 3 items passed, 2551 s
            fail rxlink: build/signoff/rxlink/report.json says FAIL [open: ...]
            fail die_area_um2: 1.2711e+07 (at most 1.266e+07) [open: ...]
    FAIL  record       12 of 17 items passed, 0 s
            fail bench_block_cycles: 3185, recorded as 4733 (within 94.7)
            fail power_mw: 327.44, recorded as 251.6 (within 5.03)
            fail synth_cells: 37270, recorded as 36124 (within 722)
    SIGNOFF FAIL tormentil (not signed off): 27 passed; failed: ir, record; open: levels, goals; not applicable: frozen, rebuilt, faults

Setup slack at sign-off is +0.000 ns and hold +0.155 ns. The levels and goals
items are the listed die goal and the partition's failed run; the record's
misses are the new RTL's figures against the earlier RTL's, which a run with
``--record`` renews.

Not run on these layouts: the IR drop under memory BIST, flat timing, scan
shift, four-state and netlist BIST, and a run with ``--record``.
