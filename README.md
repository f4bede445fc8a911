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

**The design is not signed off.** The RTL changed after the last whole
sign-off, to meet the block time, and no whole sign-off and no release run
has been made on it yet.

- The block time is now 3,185 cycles in the workload run against the
  specification's 3,200, with LANES = 1, on the RTL frozen again at commit
  41471f4 ([block time](runs/block_time.rst)). The top transforms block b+1
  while the links finish block b, butterflies with quarter-turn twiddles
  take no multiplier cycle, and the links start J3 and J1 on their first
  input words. The margin is 15 cycles.
- The last whole sign-off, on the layouts of commit 98472a0 (RTL of commit
  28388f8), ended SIGNOFF OPEN at both levels, with 28 checks passed at
  each, on the block time alone. Its figures below are from that RTL where
  they say so.
- On the new RTL, `make ci` (bench, coverage and mutants at both levels,
  equivalence, both levels through routing and the ECO stage, the stage
  slack floors, routed equivalence, the early sign-off and the floorplan
  check) is the latest check; its result is in
  [runs/block_time.rst](runs/block_time.rst): it passed at commit 9d36b76
  in 1,609 s, with setup after the ECO stage +0.214 ns in the partition and
  0.000 ns at the top, and hold +0.154 and +0.164 ns.
- A whole sign-off of the partition on the layouts of that run (without
  `--record`) passed 28 checks, DRC and LVS among them, and failed on the
  die-area goal and on the record, whose figures are still the earlier
  RTL's ([partition sign-off, block schedule](runs/signoff_partition_schedule.rst)).
  The top's whole sign-off on the same layouts passed 27 checks, DRC and
  LVS among them, and failed on the IR check's supply taps, which the taller
  outline had moved (fixed in d70a204; the IR check then passed at 0.361%),
  and on the record; its levels and goals items are the listed ones
  ([top sign-off, block schedule](runs/signoff_top_schedule.rst)).
- The outlines are sized from the measured area growth for 62%. The final
  layouts of that run are at 61.9% (partition, 2,366,250 um2) and 61.3%
  (top, 12,710,499 um2), over the goals of 2,350,000 and 12,660,000 um2 that
  were set for the earlier RTL; both goals are listed in `signoff/pending`.

[doc/integration.rst](doc/integration.rst) lists the open items that matter
to the chip. Its tables were generated from the base build of commit 82f8b83
(RTL of commit 28388f8) and are not yet regenerated on the new RTL.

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
| block time, `block_cycles` | at most 3,200 cycles | 3,185 (4,733 on the RTL of 28388f8) | 41471f4, bench workload run, [block time](runs/block_time.rst) |
| memory BIST, `mbist_cycles` | under 40,000 cycles | 5,256 (RTL), 5,244 (final netlist) | 98472a0, bench BIST run, [netlist checks](runs/netlist_checks.rst) |
| bench, both levels | every run passes | 11 of 11 runs | 98472a0, [top sign-off](runs/signoff_top.rst) |
| coverage, lines and branches | 90% | partition 99.2% and 98.4%, top 99.3% and 98.3% | 98472a0, [top sign-off](runs/signoff_top.rst) |
| mutants, all and control | 85%, 70% | partition 86.7% and 90.0% on the new RTL; top passes both bars with 3 survivors | 9d36b76 (`make ci`) and 1623d38, [mutants](runs/mutants.rst) |
| setup / hold, sign-off, every mode | 0 or better | partition +0.641 / +0.165 ns, top +0.144 / +0.169 ns | 98472a0, [top sign-off](runs/signoff_top.rst) |
| flat timing across the levels | 0 or better | setup +0.128 ns, hold +0.135 ns, shift hold +0.162 ns | 98472a0, [netlist checks](runs/netlist_checks.rst) |
| utilization of the counted core | 62% | partition 60.8%, top 63.6% (band 65.8%) | 98472a0, `make floorplan-check` ([floorplan](doc/floorplan.rst)) |
| partition die, `die_area_um2` | at most 2,350,000 um2 | 2,366,250 um2 at 61.9% (miss, listed) | 9d36b76, `make ci`, [block time](runs/block_time.rst) |
| top die, `die_area_um2` | at most 12,660,000 um2 | 12,710,499 um2 at 61.3% (miss, listed) | 9d36b76, `make ci`, [block time](runs/block_time.rst) |
| static IR drop, workload | partition 1.0%, top 0.6% | partition 0.042%, top 0.265% | 98472a0, [top sign-off](runs/signoff_top.rst) |
| static IR drop, memory BIST | as above | partition 0.035%, top 0.167% | 98472a0, [IR drop](runs/ir_drop.rst) |
| scan chains, 16 within 3% | 3% of the mean | 1,838 to 1,843 flops, 0.14% | 98472a0, [netlist checks](runs/netlist_checks.rst) |
| scan stitching wire | under 5% of routed wire | partition 4.01%, top 3.96% | 9f3adc4, `make floorplan-check`, [top scan stitch](runs/top_scan.rst) |
| equivalence, routed netlists | proved | both levels | 2cd50a5, [equivalence](runs/equivalence.rst) |
| DRC and LVS | clean | clean at both levels | 98472a0, [top sign-off](runs/signoff_top.rst) |
| hand-off views against the layout | agree | every part passes, Liberty within 23.0 ps of flat timing | 82f8b83, *base build*, [hand-off views](runs/handoff_views.rst) |
| power, workload | | partition 51.0 mW, whole block 251.6 mW | 98472a0, [top sign-off](runs/signoff_top.rst) |
| sign-off | SIGNOFF PASS at both levels | not run on the new RTL; SIGNOFF OPEN at both on the RTL of 28388f8 (block time) | 98472a0, `make signoff` |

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

- No whole sign-off (`make signoff` with `--record`), no flat timing, scan
  shift, four-state, netlist BIST or IR run, and no release run has been
  made on the RTL of commit 41471f4. The figures in the table that name
  commit 98472a0 are from the earlier RTL.
- The die-area goals: both levels' outlines at 62% are over them on the new
  RTL (above), listed in `signoff/pending`.
- Placed setup on the new RTL on the old outline was -1.473 ns in the
  partition and -0.435 ns at the top (attempt C); on the new outline it is
  +0.450 ns and 0.000 ns. The top's setup after the ECO stage reads 0.000 ns
  in the flow, with no sign-off run on it.
- Global route of the top reports overflow although detailed routing ends
  clean: 874 tracks on the old outline, all in the band (Metal4 most), 456
  on the new, taller band. The partition's global route reports 5,708. The
  cause has not been fixed and detailed routing still starts with overflow.
- The flow's setup reading of the top was compared with sign-off's on 40
  endpoints of the old layout: the difference spreads from -0.24 to +0.40
  ns. The flow extracts once with no corner factor, about 8% light at the
  slow corner against sign-off's maximum RC. No correction is applied yet,
  and the ECO still repairs setup with 0.2 ns of margin.
- The top's final-layout utilization on the new outline sits at 61.1%, at
  the bottom of the 61 to 63% window, because the top's growth factor moves
  with its band height.
- Mutant survivors of the new RTL are listed with their status in
  [runs/mutants.rst](runs/mutants.rst); several readings were not redone
  for the new schedule.
- The hand-off SPEF and Liberty use one RC model at every corner, where
  sign-off extracts the slow corner with maximum and the fast one with
  minimum RC.
- The reference data inputs carry up to 309 fF of wire to their first
  buffer, and the top's Liberty asks up to 23 ps less setup than flat timing
  on `ref0_tdata`.
- A lockup latch behind a falling-edge flop borrows time, so flat timing and
  the flow can read a setup of 0 ns on it.
- No scan patterns are generated in this project.

## Release 1.0

Release 1.0 is to be the hand-off of both levels from a release run
(`signoff run --release` at both levels, partition first) made after a
whole `make signoff` from a clean checkout. **It has not been made.** The
RTL changed for the block time after the last whole sign-off, and neither
the whole sign-off nor the release run has been run on it. Before it is
made, run `make integration-tables` on the release layouts and commit the
tables, because `make verify`, and so `make signoff`, fails while they
differ from the layout.

| item | value |
|---|---|
| commit | not made |
| release run | not made |
| sign-off verdict | not made; the last whole run (98472a0) ended SIGNOFF OPEN at both levels |
| own checks (`make verify`) | not run on the new RTL |

The release is to contain the repository at its commit (RTL, testbench,
constraints by mode, flow scripts, pin orders, sign-off configurations and
documents) and the hand-off views that `make views` builds from its
layouts: GDS of the top with the partitions merged and of the partition
alone, abstract LEF, Liberty and SPEF at the slow, typical and fast corners,
the routed netlist, the SDC of each mode and the `MANIFEST`. What stays open
is listed under Open items.
