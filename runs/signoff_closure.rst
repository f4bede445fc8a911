============================================
Run: whole sign-off of the closure layouts
============================================

Three whole runs of ``make signoff SIGNOFF_FLAGS=--record`` were made, each
from a fresh clone of the repository with an empty build folder, THREADS = 4
and the sign-off command given 12 cores (``SIGNOFF="signoff run -j 12 -D
build=build"``; the first run 10). The target builds both levels from the
RTL to GDS and their views (the third run writes the views and their
``MANIFEST`` before the sign-off runs), runs the sign-off command on the partition and
then on the top, the static IR drop of both levels under memory BIST
(the top drawing the partition's BIST power of its own run), ``make verify``
and ``make correlation``.

First run, commit be23fac
=========================

The partition ended ``SIGNOFF PASS rxlink: 29 passed``. The top passed 29
checks, DRC, LVS, levels and goals among them, and failed one::

    FAIL  electrical   33 of 37 items passed, 237 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst max_cap14206/X 300.6 fF (at most 300)
    SIGNOFF FAIL tormentil (not signed off): 29 passed; failed: electrical; not applicable: frozen, rebuilt, faults, record

The buffer ``max_cap14206`` was put in by the ECO's load repair on the
estimated wires, 630 um from its only load; the routed net came to 0.30 pF,
which the flow's extraction read 3.3 fF under the limit. The ECO stage now
reads the wires once more with 10% more capacitance after its reroute and
buffers every driver that this puts over a limit (commit 73b29a0). At the
top that took this one driver and two nets, and the setup and hold slack
did not move. The run stopped at the failing top; its partition figures are
the same as the second run's.

Second run, commit 42367a2
==========================

Both levels pass::

    SIGNOFF PASS rxlink: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS tormentil: 30 passed; not applicable: frozen, rebuilt, faults, record

Lines of the top's run (the partition's are alike, with DRC in 1,259 s)::

    PASS  bench        16 of 16 items passed, 180 s
    PASS  equiv        6 of 6 items passed, 180 s
    PASS  electrical   37 of 37 items passed, 240 s
    PASS  slack        84 of 84 items passed, 251 s
    PASS  coverage     3 of 3 items passed, 296 s
    PASS  exceptions   3 of 3 items passed, 421 s
            note: not proved here, and so in need of the project's proof or assertion: the multicycle paths, or false paths inside one clock, at constraints/tormentil.sdc:145
    PASS  clocks       44 of 44 items passed, 421 s
    PASS  power        5 of 5 items passed, 565 s
    PASS  routing      6 of 6 items passed, 917 s
    PASS  ir           2 of 2 items passed, 954 s
    PASS  mutants      2 of 2 items passed, 1011 s
    PASS  lvs          12 of 12 items passed, 1254 s
    PASS  drc          3 of 3 items passed, 2594 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    figures: bench_block_cycles=3185 bench_mbist_cycles=5256 ... synth_cells=37270 die_area_um2=1.2571e+07 ... power_mw=328.9 period_ns=8 setup_slack_ns=0.14673 hold_slack_ns=0.07102 ...

The false path at ``constraints/tormentil.sdc:145`` cuts the chain from one
link's ``scan_out`` to the next link's ``scan_in`` in ``func`` and
``bist``. Its proof is the routed equivalence (``make equiv-routed``, and
sign-off's own ``equiv`` check): with ``scan_en`` tied to 0 and
``scan_out`` left out, the link's routed netlist equals its RTL, in which
``scan_in`` feeds only the lockup latch before ``scan_out``, so no register
that the link uses can take a value from ``scan_in``.

=====================================  ====================  ====================
figure (sign-off's)                    ``rxlink``            ``tormentil``
=====================================  ====================  ====================
die, um                                1,100.16 x 2,135.70   4,625.28 x 2,717.82
die, um2 (goal at most)                2,349,612             12,570,678
                                       (2,350,000)           (12,660,000)
synthesized cells                      35,136                37,270 (own)
setup / hold, every mode and corner    +0.352 / +0.163 ns    +0.147 / +0.071 ns
clock latency / skew at registers      2.056 / 0.269 ns      3.339 / 0.339 ns
block time, ``block_cycles``           3,185                 3,185
memory BIST, ``mbist_cycles``          5,256                 5,256
lines / branches covered               99.2% / 97.6%         99.4% / 97.4%
mutants killed, all / control          86.7% / 90.0%         93.3% / 95.0%
power, workload                        66.5 mW               328.9 mW
static IR drop, workload (VDD / VSS)   0.05% / 0.04%         0.37% / 0.31%
power, memory BIST                     30.62 mW              158.85 mW
static IR drop, memory BIST            0.03% / 0.03%         0.18% / 0.15%
DRC, router violations                 0, 0                  0, 0
=====================================  ====================  ====================

Global routing ended with 82 and 100 tracks of overflow in the partition
(accepted by its settings and printed by the check) and none at the top.

The project's own checks that ``make signoff`` runs after the sign-off
command, on the same build:

- scan shift through all 16 chains of each level: PASS (368 or 369 flops a
  chain in a partition, 1,871 to 1,875 at the top);
- control outputs known after reset, in four states: PASS at both levels;
- memory BIST through the TAP on the top's netlist: PASS,
  ``MBIST_STATUS 0x00000003`` after 5,244 cycles;
- flat timing of the top with its four partitions, every mode at the slow
  and fast corners: PASS, ``func`` slow setup +0.153 ns, hold at least
  +0.072 ns;
- the hand-off views against their layouts (LEF, SDC of each mode, Liberty
  against flat timing at each corner, the integration notes' tables): PASS;
- ``make correlation``: the partition passes (setup, flow minus sign-off
  over sign-off's 200 worst endpoints, mean -0.015 ns, spread 0.043 ns);
  **the top fails**, mean -0.004 ns but spread 0.053 ns against the bound
  of 0.050 ns (from -0.117 to +0.146 ns). Hold agrees within 6 ps at both
  levels. ``make signoff`` therefore ends with an error at its last step,
  after every sign-off run and every other own check passed. The spread
  comes from the router's extraction, which differs from sign-off's net by
  net around its mean excess of 3.25%; no further correction was tried.

The figures are in ``runs/signoff.csv`` as the run wrote them, and
``signoff/rxlink_bist_power.toml`` holds the partition's BIST power that
the run carried to the top (30.616 mW).

Third run, commit 42b63fd
=========================

The third run is the closure's final one: the flow's extraction now uses
the router's engine ``e6c046fa`` at a context depth of one layer with the
corner factors 1.112, 0.993 and 0.874 (see the flow correlation record),
the bench bounds memory BIST after a reset by the span of its STATUS
reads, and the hand-off ``MANIFEST`` is written before the sign-off runs.
It ran from 00:39 to 02:02 (83 minutes of wall time). Both levels pass,
and so does every own check after them, ``make correlation`` among them;
the whole ``make signoff`` ended without an error::

    SIGNOFF PASS rxlink: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS tormentil: 30 passed; not applicable: frozen, rebuilt, faults, record

Lines of the top's run (the partition's are alike, with DRC in 1,202 s)::

    PASS  bench        16 of 16 items passed, 161 s
    PASS  equiv        6 of 6 items passed, 171 s
    PASS  electrical   37 of 37 items passed, 254 s
    PASS  slack        84 of 84 items passed, 262 s
    PASS  crossings    14 of 14 items passed, 283 s
    PASS  coverage     3 of 3 items passed, 301 s
    PASS  exceptions   3 of 3 items passed, 436 s
    PASS  clocks       44 of 44 items passed, 436 s
    PASS  power        5 of 5 items passed, 550 s
    PASS  routing      6 of 6 items passed, 826 s
    PASS  ir           2 of 2 items passed, 860 s
    PASS  mutants      2 of 2 items passed, 973 s
    PASS  rtl          7 of 7 items passed, 1115 s
    PASS  lvs          12 of 12 items passed, 1160 s
    PASS  drc          3 of 3 items passed, 2647 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    figures: bench_block_cycles=3185 bench_mbist_cycles=5256 ... synth_cells=37270 die_area_um2=1.2571e+07 ... power_mw=329.12 period_ns=8 setup_slack_ns=0.10689 hold_slack_ns=0.16196 ... excepted_endpoints=1556 ...

The partition's mutant check reads, among its notes, "all: 86.7% by the
design's own bench alone, which is what binds at a release": the bench
change of this commit kills mutant 28 in the design's own bench.

=====================================  ====================  ====================
figure (sign-off's), third run         ``rxlink``            ``tormentil``
=====================================  ====================  ====================
die, um                                1,100.16 x 2,135.70   4,625.28 x 2,717.82
die, um2 (goal at most)                2,349,612             12,570,678
                                       (2,350,000)           (12,660,000)
utilization of the counted core        62.0%                 62.1% (band 62.9%)
synthesized cells                      35,136                37,270 (own)
setup / hold, every mode and corner    +0.353 / +0.163 ns    +0.107 / +0.162 ns
clock latency / skew at registers      2.057 / 0.254 ns      3.239 / 0.450 ns
block time, ``block_cycles``           3,185                 3,185
memory BIST, ``mbist_cycles``          5,256                 5,256
lines / branches covered               99.2% / 97.6%         99.4% / 97.4%
mutants killed, all / control          86.7% / 90.0%         93.3% / 95.0%
power, workload                        66.5 mW               329.1 mW
static IR drop, workload (VDD / VSS)   0.05% / 0.04%         0.37% / 0.31%
power, memory BIST                     30.62 mW              159.27 mW
static IR drop, memory BIST            0.03% / 0.03%         0.18% / 0.15%
routed wire                            3,054,091 um          3,670,142 um
DRC, router violations                 0, 0                  0, 0
=====================================  ====================  ====================

The utilization is that of ``make floorplan-check`` on the same build (the
check is part of ``make ci``, not of ``make signoff``). The top's setup
slack is 0.04 ns lower than in the second run and its hold 0.09 ns
higher. The layouts differ from the second run's from the placement's
timing repair on, as the flow's extraction changed (commit 4fc3df6); which
repairs moved the top's worst hold endpoint was not traced.

Global routing ended with 82 and 100 tracks of overflow in the partition
(accepted by its settings and printed by the check) and none at the top.
The DRC check ran 862 KLayout rules at each level; its notes say that
density was not checked, and the layouts hold no density fill.

The project's own checks that ``make signoff`` ran after the sign-off
command, on the same build, all passed:

- scan shift through all 16 chains of each level: PASS (368 or 369 flops a
  chain in a partition, 1,871 to 1,876 at the top);
- control outputs known after reset, in four states: PASS at both levels
  (2,000 cycles checked after reset);
- memory BIST through the TAP on the top's netlist: PASS,
  ``MBIST_STATUS 0x00000003`` after 5,244 cycles;
- flat timing of the top with its four partitions, every mode at the slow
  and fast corners: PASS, ``func`` slow setup +0.149 ns, hold at least
  +0.151 ns (fast corner);
- the hand-off views against their layouts (LEF, SDC of each mode, Liberty
  against flat timing at each corner within 4.1 ps in the partition and
  23.1 ps at the top on ``ref0_tdata``, the integration notes' tables):
  PASS;
- ``make correlation``, flow minus sign-off over sign-off's 200 worst
  endpoints: PASS at both levels::

    correlation: rxlink func setup at slow_1p08V_125C, 200 worst endpoints of sign-off: worst +0.353 ns in sign-off, +0.416 ns in the flow; flow minus sign-off mean -0.012, spread 0.021, from -0.055 to +0.064 ns
    correlation: rxlink func hold at fast_1p32V_m40C, 200 worst endpoints of sign-off: worst +0.163 ns in sign-off, +0.163 ns in the flow; flow minus sign-off mean +0.000, spread 0.000, from -0.001 to +0.002 ns
    correlation: tormentil func setup at slow_1p08V_125C, 200 worst endpoints of sign-off: worst +0.107 ns in sign-off, +0.152 ns in the flow; flow minus sign-off mean -0.003, spread 0.032, from -0.085 to +0.109 ns
    correlation: tormentil func hold at fast_1p32V_m40C, 200 worst endpoints of sign-off: worst +0.167 ns in sign-off, +0.167 ns in the flow; flow minus sign-off mean +0.000, spread 0.001, from -0.015 to +0.002 ns

The figures are in ``runs/signoff.csv`` as the run wrote them, and
``signoff/rxlink_bist_power.toml`` holds the partition's BIST power that
the run carried to the top (30.620 mW). The ``MANIFEST`` of the hand-off
views names commit 42b63fd without changes, since the views are now built
before the record is written.
