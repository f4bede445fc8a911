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

**Status: not signed off.** The partition is routed with no router or
antenna violation and met timing at its ECO stage. The top is placed but
not routed. Figures below come from commit 7adb84a unless a row names
another; each has its run record in [runs/](runs/README.rst).

| target | limit | measured | run |
|---|---|---|---|
| partition cells, planned 24,000 | at most 72,000 (sign-off size check) | 33,528 synthesized | [first synthesis](runs/lanes.rst) |
| top own cells, planned 26,000 | at most 78,000 | 33,388 synthesized | [first synthesis](runs/lanes.rst) |
| LANES | 1 to 3, set by the count | 1 | [first synthesis](runs/lanes.rst) |
| block time, `block_cycles` | at most 3,200 cycles | 4,733 (miss, listed) | bench workload run |
| memory BIST, `mbist_cycles` | under 40,000 cycles | 5,181 | bench mbist run |
| bench on the RTL, both levels | every run passes | 9 of 9 pass | `make bench` |
| coverage | 90% of lines and branches | pass | `make bench` |
| mutants | 26 of 30 and 14 of 20 caught | pass, 5 survivors listed | `make bench` |
| partition placed setup slack, func, slow | -0.40 ns or better | +0.224 ns | [store wires](runs/partition_store_wires.rst) |
| partition routed setup / hold | 0 or better | +0.301 / +0.216 ns | [partition routed](runs/partition_routed.rst) |
| top placed setup slack, func, slow | -0.40 ns or better | -2.038 ns (miss) | [top placement](runs/top_power_paths.rst) |
| utilization | 62% at every level | partition 59.3% placed | [doc/floorplan.rst](doc/floorplan.rst) |
| static IR drop | 1.0% partition, 0.6% top | not measured on a routed top | |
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
  first synthesis count set LANES to 1 (the plan's rule).
- The top misses placed timing in its power unit, and its band under the S
  SRAMs did not route at three lanes.
- The whole sign-off has not passed at either level.
