# tormentil-sic

tormentil-sic is the four-carrier frequency-domain interference canceller of
a backhaul hub baseband chip, in IHP SG13G2 at 125 MHz. The top level
`tormentil` transforms four transmit references in a radix-4 engine, tracks
the per-bin reference power and broadcasts the raw and power-normalized
spectra of every 128-sample block to four hardened copies of the receive-link
partition `rxlink`. Each link filters its receive stream with one row of the
per-bin 4 x 4 complex weight matrix by overlap-save, sends the cancelled
samples, and adapts its weights by normalized LMS with a rotating weight
constraint. The design holds 30 SRAMs, six in each level.

<img src="doc/images/tormentil_routed.png" width="480" alt="routed tormentil top level">

The routed top level, with the four partitions in a row along the south edge
and the top's band of logic and SRAMs along the north edge.

## Status

**The design is not signed off.** The last whole sign-off ended SIGNOFF OPEN
at both levels, with 28 checks passed at each, on the layouts of commit
98472a0 with the RTL frozen at commit 28388f8. Two targets are open:

- The block time is 4,733 cycles against the specification's 3,200. The
  first synthesis count set LANES to 1 by the plan's rule, and one
  multiplier takes three cycles a butterfly. It keeps both levels open, the
  top's also through its `levels` check.
- The outline goals, new in the limits since that run, have not been judged
  by a sign-off run. On the base build (layouts of commit 82f8b83) the
  partition's die is 0.34% over its goal and the top's is within its goal.

Both levels are routed, with clean DRC and LVS in that run, and CI rebuilt
those layouts identically from a clean checkout at commit 200c9d2. The
block time stands in `signoff/pending` with its figure. The outline goals
have no row there yet, because no sign-off run has judged them.
[doc/integration.rst](doc/integration.rst) lists the open items that matter
to the chip.

## Targets and results

The limits and goals are the specification's, as `signoff/rxlink.limits.toml`
and `signoff/tormentil.limits.toml` hold them. Each figure names the commit
of the layouts it was measured on and its run, whose record is in
[runs/](runs/README.rst). The figures marked *base build* come from the
build of commit 82f8b83 that the hand-off views were first collected from,
and will be replaced by the release run's.

| target | limit or goal | measured | commit, run |
|---|---|---|---|
| partition cells, planned 24,000 | at most 72,000 | 33,171 synthesized | 98472a0, [partition sign-off](runs/signoff_partition.rst) |
| top own cells, planned 26,000 | at most 78,000 | 36,134 synthesized | 98472a0, [top sign-off](runs/signoff_top.rst) |
| LANES | 1 to 3, set by the first count | 1 | 91bc643, [first synthesis](runs/lanes.rst) |
| block time, `block_cycles` | at most 3,200 cycles | 4,733 (miss) | 98472a0, bench workload run in [partition sign-off](runs/signoff_partition.rst) |
| memory BIST, `mbist_cycles` | under 40,000 cycles | 5,256 (RTL), 5,244 (final netlist) | 98472a0, bench BIST run, [netlist checks](runs/netlist_checks.rst) |
| bench, both levels | every run passes | 11 of 11 runs | 98472a0, [top sign-off](runs/signoff_top.rst) |
| coverage, lines and branches | 90% | partition 99.2% and 98.4%, top 99.3% and 98.3% | 98472a0, [top sign-off](runs/signoff_top.rst) |
| mutants, all and control | 85%, 70% | 86.7%, 90.0% at each level | 98472a0, [top sign-off](runs/signoff_top.rst), [mutants](runs/mutants.rst) |
| setup / hold, sign-off, every mode | 0 or better | partition +0.641 / +0.165 ns, top +0.144 / +0.169 ns | 98472a0, [top sign-off](runs/signoff_top.rst) |
| flat timing across the levels | 0 or better | setup +0.128 ns, hold +0.135 ns, shift hold +0.162 ns | 98472a0, [netlist checks](runs/netlist_checks.rst) |
| utilization of the counted core | 62% | partition 60.8%, top 63.6% (band 65.8%) | 98472a0, `make floorplan-check` ([floorplan](doc/floorplan.rst)) |
| partition die, `die_area_um2` | at most 2,350,000 um2 | 2,357,929 um2 (miss, not yet judged by sign-off) | 82f8b83, *base build* |
| top die, `die_area_um2` | at most 12,660,000 um2 | 12,588,162 um2 (not yet judged by sign-off) | 82f8b83, *base build* |
| static IR drop, workload | partition 1.0%, top 0.6% | partition 0.042%, top 0.265% | 98472a0, [top sign-off](runs/signoff_top.rst) |
| static IR drop, memory BIST | as above | partition 0.035%, top 0.167% | 98472a0, [IR drop](runs/ir_drop.rst) |
| scan chains, 16 within 3% | 3% of the mean | 1,838 to 1,843 flops, 0.14% | 98472a0, [netlist checks](runs/netlist_checks.rst) |
| scan stitching wire | under 5% of routed wire | partition 4.01%, top 3.96% | 9f3adc4, `make floorplan-check`, [top scan stitch](runs/top_scan.rst) |
| equivalence, routed netlists | proved | both levels | 2cd50a5, [equivalence](runs/equivalence.rst) |
| DRC and LVS | clean | clean at both levels | 98472a0, [top sign-off](runs/signoff_top.rst) |
| hand-off views against the layout | agree | every part passes, Liberty within 23.0 ps of flat timing | 82f8b83, *base build*, [hand-off views](runs/handoff_views.rst) |
| power, workload | | partition 51.0 mW, whole block 251.6 mW | 98472a0, [top sign-off](runs/signoff_top.rst) |
| sign-off | SIGNOFF PASS at both levels | SIGNOFF OPEN at both (block time) | 98472a0, `make signoff` |

## Building and checking

Make `build/` a link to a folder outside the checkout before a long run. A
stage runs again only when the content of one of its inputs changes. Give
layout runs `THREADS=4` or what your share of the machine allows.

| command | what it does |
|---|---|
| `make ci` | the test command: the sign-off command's lock, design, bench, coverage and mutant checks at both levels, equivalence of the synthesized netlists, both levels through detailed routing and the ECO stage, the stage slack floors, equivalence of the routed netlists, the early sign-off on each placed layout and the floorplan and scan check (31 minutes from a clean checkout) |
| `make synth`, `make floorplan` to `make eco` | synthesis and each layout stage of both levels |
| `make gds` | the final GDS of both levels, the top with the partitions merged |
| `make views` | every hand-off view of both levels in `build/handoff/` with its `MANIFEST` |
| `make views-check` | the views against the layouts they came from, and the integration notes' tables against the layout |
| `make integration-tables` | the generated tables of the integration notes, in `doc/generated/` |
| `make verify` | scan shift through every chain, control outputs after reset, netlist memory BIST through the TAP, flat timing, and the view check |
| `make verify-bad` | each of those checks on bad inputs, which it must reject |
| `make floorplan-check` | the routed layouts against the floorplan and scan targets |
| `make early` | the early sign-off on each placed layout |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command at both levels, the IR drop under memory BIST, and `make verify` |

The hand-off views, their corners and what the checks compare are described
in [doc/integration.rst](doc/integration.rst).

The project needs the installed `signoff` command, which is its sign-off,
together with the design tools that [tools/README.rst](tools/README.rst)
names with their versions and the step each one runs, the IHP SG13G2 kit in
`$PDK_ROOT`, the OpenROAD flow platform in `$FLOW_HOME`, Verilator and
KLayout.

## Documents

| document | contents |
|---|---|
| [doc/plan.rst](doc/plan.rst) | the specification: arithmetic, memories, schedule, registers, TAP, resets |
| [doc/interface.rst](doc/interface.rst) | ports, registers and the outcome wherever requests meet |
| [doc/floorplan.rst](doc/floorplan.rst) | outlines, macro and pin placement, power grid, scan |
| [doc/integration.rst](doc/integration.rst) | notes for chip integration, with the hand-off views |
| [doc/design_review.rst](doc/design_review.rst) | the design review table |
| [runs/README.rst](runs/README.rst) | the table of runs and their records |

## Open items

- The block time and the outline goals, as above.
- The top's placed setup (-0.217 ns) is within the placement allowance but
  still negative, on the transform butterfly's inputs from the link store
  banks. The ECO closes it (+0.124 ns in the flow, +0.144 ns at sign-off).
- A lockup latch behind a falling-edge flop borrows time, so flat timing and
  the flow can read a setup of 0 ns on it.
- The hand-off SPEF and Liberty use one RC model at every corner, where
  sign-off extracts the slow corner with maximum and the fast one with
  minimum RC.
- The IR drop under memory BIST is judged over a window of the bench's BIST
  run given in nanoseconds, with the partition's BIST power carried into the
  top's run by `scripts/bist_power.py`.
- Six mutants survive at each level, above both bars.
  [runs/mutants.rst](runs/mutants.rst) gives each case.
- No scan patterns are generated in this project.

## Release 1.0

Release 1.0 is the hand-off of both levels from the release run. The figures
above are replaced by that run's before the release is tagged. Run `make
integration-tables` on the release layouts and commit the tables first,
because `make verify`, and so `make signoff`, fails while they differ from
the layout.

| item | value |
|---|---|
| commit | **TO BE FILLED** |
| release run | `make signoff` and `make views` at that commit, **TO BE FILLED** (run folder) |
| sign-off verdict | **TO BE FILLED** (rxlink, tormentil) |
| own checks (`make verify`) | **TO BE FILLED** |

The release contains the repository at that commit (RTL, testbench,
constraints by mode, flow scripts, pin orders, sign-off configurations and
documents) and the hand-off views that `make views` builds from its layouts:
GDS of the top with the partitions merged and of the partition alone,
abstract LEF, Liberty and SPEF at the slow, typical and fast corners, the
routed netlist, the SDC of each mode and the `MANIFEST`.

What stays open at the release is listed under Open items, with the
release run's figures, **TO BE FILLED**. If the block time is still missed,
the release goes out from the best routed database and is not signed off.
