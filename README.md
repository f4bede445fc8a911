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

<img src="doc/images/rxlink_routed.png" width="130" alt="routed rxlink partition"> 

The routed partition (LANES = 1), with its weight SRAMs in the north and the
four banks of its store in two facing pairs below them.

**Status: not signed off.** Both levels are routed, with clean DRC and LVS.
The partition passes every sign-off check but the block time goal. The top
passes 23 checks and misses setup by 0.127 ns, IR drop, port buffers and
three scan-stitch crossings. Figures come from commit 2dc8633 and the runs
that each row names; each run has its record in [runs/](runs/README.rst).

| target | limit | measured | run |
|---|---|---|---|
| partition cells, planned 24,000 | at most 72,000 | 33,165 synthesized | [partition sign-off](runs/signoff_partition.rst) |
| top own cells, planned 26,000 | at most 78,000 | 36,075 synthesized | `make synth` |
| LANES | 1 to 3, set by the first count | 1 | [first synthesis](runs/lanes.rst) |
| block time, `block_cycles` | at most 3,200 cycles | 4,733 (miss) | bench workload run |
| memory BIST, `mbist_cycles` | under 40,000 cycles | 5,256 (RTL), 5,244 (final netlist) | bench mbist run, [netlist checks](runs/netlist_checks.rst) |
| bench, both levels | every run passes | 11 of 11 | `make bench` |
| coverage, lines and branches | 90% | 98.9%, 98.1% | [partition sign-off](runs/signoff_partition.rst) |
| mutants, all and control | 85%, 70% | partition 86.7%, 80.0%; top passes | [partition sign-off](runs/signoff_partition.rst) |
| partition setup / hold, every mode | 0 or better | +0.573 / +0.012 ns | [partition sign-off](runs/signoff_partition.rst) |
| top placed setup, func, slow | -0.40 ns or better | -0.798 ns (miss) | [top band](runs/top_routed.rst) |
| top setup / hold, sign-off, every mode | 0 or better | -0.127 ns (miss) / +0.015 ns | [top sign-off](runs/signoff_top.rst) |
| flat timing across the levels | 0 or better | setup -0.269 ns (miss), hold +0.034 ns | [netlist checks](runs/netlist_checks.rst) |
| utilization | 62% | partition 60.1%, top 61.9% of its counted core | [doc/floorplan.rst](doc/floorplan.rst) |
| static IR drop, workload | partition 1.0%, top 0.6% | partition 0.051%, top 1.07% (miss) | [top sign-off](runs/signoff_top.rst) |
| static IR drop, memory BIST | as above | not measured | |
| scan chains, 16 within 3% | 3% of the mean | 1,838 to 1,843 flops | [netlist checks](runs/netlist_checks.rst) |
| DRC and LVS | clean | clean at both levels | [top sign-off](runs/signoff_top.rst) |
| power, workload | | partition 52.5 mW, whole block 255.5 mW | [top sign-off](runs/signoff_top.rst) |
| sign-off | SIGNOFF PASS at both levels | not reached | `make signoff` |

## Using the repository

`make ci` is the test command. It runs the sign-off command's lock, design,
bench, coverage and mutant checks at both levels, proves the synthesized
netlists equal to the RTL, builds both levels through placement, runs the
early sign-off on each placed layout and holds the placed design to the
floorplan and scan targets. `make signoff` rebuilds every level from a clean
checkout to GDS and runs the sign-off command and the project's own netlist
checks (scan shift, control outputs after reset, netlist memory BIST and flat
timing). `make views` collects the hand-off views (GDS, LEF, Liberty per
corner, netlist, SPEF, SDC) in `build/handoff/`.

Make `build/` a link to a folder outside the checkout before a long run. A
stage runs again only when the content of one of its inputs changes.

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
| [doc/integration.rst](doc/integration.rst) | notes for chip integration |
| [doc/design_review.rst](doc/design_review.rst) | the design review table |
| [runs/README.rst](runs/README.rst) | the table of runs and their records |

## Open items

Every miss stands in `signoff/pending` with its figure.

- The block time is 4,733 cycles against the 3,200-cycle limit, because the
  first synthesis count set LANES to 1 by the plan's rule, and one
  multiplier takes three cycles a butterfly.
- The top misses setup after placement (-0.798 ns) and at sign-off
  (-0.127 ns, in the reciprocal's normalizing shift), and flat timing across
  both levels misses setup by 0.269 ns and, on functional cross-clock paths
  that shift does not use, shift hold by 2.6 ns.
- The top's static IR drop is 1.07% against its 0.6% share, worst over a
  partition, and the drop under memory BIST has not been measured.
- Repair removed the buffers of 13 reference data ports, and the scan stitch
  ends three segments on a synchronizer's first stage.
- CI proves the synthesized netlists equal to the RTL; the routed netlists
  are proved only inside the sign-off command's own equivalence check.
- The whole sign-off has not passed at either level.
