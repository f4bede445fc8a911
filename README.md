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

**Status: not signed off, SIGNOFF OPEN at both levels.** Both levels are
routed, with clean DRC and LVS, and the RTL is frozen at commit 28388f8.
The whole sign-off passes 28 checks at each level and stays open only on
the block time goal, which the top's `levels` check inherits from the
partition. Layouts come from commit 98472a0, and CI rebuilt them
identically from a clean checkout at commit 200c9d2. The figures come from
the runs that each row names; each run has its record in
[runs/](runs/README.rst).

<img src="doc/images/tormentil_routed.png" width="600" alt="routed tormentil top level">

| target | limit | measured | run |
|---|---|---|---|
| partition cells, planned 24,000 | at most 72,000 | 33,171 synthesized | [partition sign-off](runs/signoff_partition.rst) |
| top own cells, planned 26,000 | at most 78,000 | 36,134 synthesized | [top sign-off](runs/signoff_top.rst) |
| LANES | 1 to 3, set by the first count | 1 | [first synthesis](runs/lanes.rst) |
| block time, `block_cycles` | at most 3,200 cycles | 4,733 (miss) | bench workload run |
| memory BIST, `mbist_cycles` | under 40,000 cycles | 5,256 (RTL), 5,244 (final netlist) | bench mbist run, [netlist checks](runs/netlist_checks.rst) |
| bench, both levels | every run passes | 11 of 11 runs | [top sign-off](runs/signoff_top.rst) |
| coverage, lines and branches | 90% | partition 99.2%, 98.4%; top 99.3%, 98.3% | [top sign-off](runs/signoff_top.rst) |
| mutants, all and control | 85%, 70% | 86.7%, 90.0% at each level | [mutants](runs/mutants.rst) |
| placed setup, func, slow | -0.40 ns or better | partition +0.143 ns, top -0.217 ns | [top timing closure](runs/top_closure.rst) |
| setup / hold, sign-off, every mode | 0 or better | partition +0.641 / +0.165 ns, top +0.144 / +0.169 ns | [top sign-off](runs/signoff_top.rst) |
| flat timing across the levels | 0 or better | setup +0.128 ns, hold +0.135 ns, shift hold +0.162 ns | [netlist checks](runs/netlist_checks.rst) |
| utilization of the counted core | 62% | partition 60.8%, top 63.6% (band 65.8%) | [floorplan check](doc/floorplan.rst) |
| static IR drop, workload | partition 1.0%, top 0.6% | partition 0.042%, top 0.265% | [top sign-off](runs/signoff_top.rst) |
| static IR drop, memory BIST | as above | partition 0.035%, top 0.167% | [IR drop](runs/ir_drop.rst) |
| scan chains, 16 within 3% | 3% of the mean | 1,838 to 1,843 flops, 0.14% | [netlist checks](runs/netlist_checks.rst) |
| scan stitching wire | under 5% of routed wire | partition 4.01%, top 3.96% | `make floorplan-check`, [top scan stitch](runs/top_scan.rst) |
| equivalence, routed netlists | proved | both levels | [equivalence](runs/equivalence.rst) |
| DRC and LVS | clean | clean at both levels | [top sign-off](runs/signoff_top.rst) |
| power, workload | | partition 51.0 mW, whole block 251.6 mW | [top sign-off](runs/signoff_top.rst) |
| sign-off | SIGNOFF PASS at both levels | SIGNOFF OPEN at both (block time) | `make signoff` |

## Using the repository

`make ci` is the test command. It runs the sign-off command's lock, design,
bench, coverage and mutant checks at both levels, proves the synthesized
netlists equal to the RTL, builds both levels through detailed routing and
the ECO stage, holds each level's placed and final slack to its floor,
proves the routed netlists equal to the RTL, runs the early sign-off on
each placed layout and holds the routed layouts to the floorplan and scan
targets. From a clean checkout it took 31 minutes. `make signoff` rebuilds
every level from a clean checkout to GDS and runs the sign-off command at
both levels, the IR drop under memory BIST, and the project's own netlist
checks (scan shift, control outputs after reset, netlist memory BIST and
flat timing). `make views` collects the hand-off views (GDS, LEF, Liberty
per corner, netlist, SPEF, SDC) in `build/handoff/`.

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
  multiplier takes three cycles a butterfly. It keeps both levels' sign-off
  open, the top's through its `levels` check.
- The top's placed setup (-0.217 ns) is within the placement allowance but
  still negative, on the transform butterfly's inputs from the link store
  banks. The ECO closes it (+0.124 ns in the flow, +0.144 ns at sign-off).
- A lockup latch behind a falling-edge flop borrows time, so flat timing and
  the flow can read a setup of 0 ns on it.
- The IR drop under memory BIST is judged over a window of the bench's BIST
  run given in nanoseconds, with the partition's BIST power entered by hand
  at the top.
- Six mutants survive at each level, above both bars. Two of the
  partition's are caught by the BIST defect case outside the sign-off's
  count. At the top, one changes only the reference service order, which the
  specification leaves free, and one only the block count after 127 blocks,
  beyond any run's length. The others showed no reachable effect in reading
  and in probe runs, without a proof; [runs/mutants.rst](runs/mutants.rst)
  gives each case.
