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

The routed released top level (its layout in the whole sign-off of commit
e9a0ffc, the same file as at 42b63fd), with the four partitions in a row along the south edge and the top's band
of logic and SRAMs along the north edge.

## Status

**Release 1.3 (commit 7ac85e3), the block interval ECO with the status
reset mend on the released top, with the released partition, is signed
off** by one uninterrupted `make signoff` from a clean checkout of commit
e9a0ffc, which holds the same design files, and by its release run (see
Release 1.3). Releases 1.2 (commit 156ae9e) and 1.1 (commit 42b63fd) are
signed off, each by one whole `make signoff` from a clean checkout and a
release run.

The whole sign-off of release 1.3 ran `make signoff SIGNOFF_FLAGS=--record`
(THREADS = 4) from a fresh clone of commit e9a0ffc with an empty build
folder, from 19:32 to 22:54 UTC, and ended `signoff: every step passed`
([record](runs/signoff_release_1_3.rst)):

- SIGNOFF PASS for `rxlink` (29 checks), with its own checks passing.
- SIGNOFF OPEN for the released `tormentil`, the ECO's frozen start: in
  capture, which times `scan_en`, it misses by 0.815 ns at the
  falling-edge TDO flop, which signoff/pending lists, and so does its flat
  timing (`make verify` ends OPEN). Release 1.3 mends it.
- SIGNOFF PASS for the ECO'd top (`tormentil_block_gap`, 31 checks),
  among them DRC, LVS, equivalence, frozen (no released cell moved or
  resized), slack (+0.089 ns setup, +0.158 ns hold), clocks, bench, coverage,
  mutants and the ECO's own goals (cells added 698 of at most 800, none
  moved, nets rerouted 1,466 of at most 1,500).
- Every own check on release 1.3 passed: scan shift, four-state outputs,
  netlist memory BIST (IDCODE 0x27AE1001), flat timing (+0.096 ns setup in
  `func`, +1.893 ns from `scan_en` in capture), the views check, IR drop
  under memory BIST, correlation and the survivor proofs.

Every layout's DEF in that run is the same file as in the first sign-off
of release 1.3, which ran in two parts on one build from commits f6f6af3
and 7ac85e3 ([record](runs/signoff_status_reset.rst)), and in its release
run.

The test command, `make ci`, passed from a fresh clone of the release
commit 7ac85e3 with an empty HOME in 2,618 s, running beside the release
run, from a clone of commit 13e03ea in 2,929 s, and from a fresh clone of
commit eecf77b, after the whole sign-off, in 2,918 s. It had failed at
f6f6af3 (see Open items). The commits after 7ac85e3 change only records,
documents, the layout picture and the provenance lines of the generated
integration tables.

- Release 1.3 mends two faults of release 1.2
  ([record](runs/status_reset_eco.rst)). A status capture in the two
  `tck` periods after `rst_n` asserted could read 0x00000001, because the
  TAP's copy of DONE was cleared by `trst_n` alone. The core reset now
  clears it too (`eco/status_reset/`), and the testbench's resets run
  captures the status against `rst_n` in each `tck` period before the
  capture edge. No mode timed `scan_en`, so the capture modes of both
  levels now leave it free and time it into every scan flop at the test
  period. Flat timing and the views check fail when no path leaves
  `scan_en`, and the top's Liberty gives its setup and hold.
- The layout takes both as an edit at the end of the ECO's eco stage: an
  AND gate beside the DONE synchronizer and a buffer that drives the TDO
  flop's scan enable from the `scan_en` port buffer, placed alone, with
  their seven nets routed around the held wires. Every earlier stage is
  release 1.2's. The sign-off command's equivalence holds the layout to
  release 1.2's synthesis with the mend written into it
  (`scripts/mend_netlist.py`), because against a synthesis of the mended
  sources it left 22 registers of a restructured transform multiplier
  undecided. The routed equivalence in `make ci` proves the layout equal
  to the mended sources.
- The ECO adds BLOCK_GAP at 0x02C and IDCODE version 2 as patches in
  `eco/block_gap/`, applied to a copy, so `rtl/` and `tb/` keep release
  1.1 and make rebuilds its database exactly. Its layout stages start from
  the released top's database ([ECO record](runs/block_gap_eco.rst), eight
  attempts); the frozen check passes with no released cell moved or
  resized. The ECO copies only the cones of registers whose D function a
  SAT proof finds changed, buffers the released nets of the paths that its
  own wires made late, and then routes its nets again around the released
  wires, so that the released nets whose connections did not change keep
  their released wiring (attempt 8).
- The ECO's bench checks BLOCK_GAP against the model in the workload run
  (3,240 cycles, within the 3,203 to 3,277 that the run's own interval
  figures allow) and in every case that the specification lists
  ([bench record](runs/block_gap_bench.rst)).
- Every surviving mutant of the released RTL now has a proof, a defect
  case or a written reason ([mutants](runs/mutants.rst)); none could be
  killed at the ports, so the mutant scores are unchanged.
- Layout stages are keyed by content alone: a second checkout at another
  path, given the same build folder, runs no stage
  ([stage keys](runs/stage_keys.rst)).

[doc/integration.rst](doc/integration.rst) is written for the chip's
integrator and lists what stays open with its figures.

## Targets and results

The limits and goals are the specification's, as `signoff/rxlink.limits.toml`
and `signoff/tormentil.limits.toml` hold them. Unless a row says otherwise,
the rows of the partition and the released top come from the whole
sign-off of commit 42b63fd, run as `make signoff SIGNOFF_FLAGS=--record`
from a clean checkout with an empty build folder (THREADS = 4), whose record
is the third run of [runs/signoff_closure.rst](runs/signoff_closure.rst).
The whole sign-offs of commits 71e80b3, 3dd4a1c, 156ae9e, f6f6af3 and
e9a0ffc rebuilt the released layouts from the same flow and gave the same
figures (from f6f6af3 on, the capture modes time `scan_en`, see below).
The ECO's rows come from the ECO layout (`build/block_gap/`) of the
uninterrupted whole sign-off of commit e9a0ffc, release 1.3
([record](runs/signoff_release_1_3.rst)), unless a row names another run.
The figures of these runs are in [runs/signoff.csv](runs/signoff.csv). The ECO's goals for cells added,
cells moved and nets rerouted are its own, set from the estimate of the
change before its first run.

| target | limit or goal | measured | commit, run |
|---|---|---|---|
| partition cells, planned 24,000 | at most 72,000 | 35,136 synthesized | 42b63fd, whole sign-off |
| top own cells, planned 26,000 | at most 78,000 | 37,270 synthesized | 42b63fd, whole sign-off |
| LANES | 1 to 3, set by the first count | 1 | 91bc643, [first synthesis](runs/lanes.rst) |
| block time, `block_cycles` | at most 3,200 cycles | 3,185 | 42b63fd, bench workload run in the whole sign-off |
| memory BIST, `mbist_cycles` | under 40,000 cycles | 5,256 (RTL), 5,244 (final netlist) | 42b63fd, bench BIST run and `make verify` |
| bench, both levels | every run passes | 14 of 14 (partition), 16 of 16 (top) items | 42b63fd, whole sign-off |
| coverage, lines and branches | 90% | partition 99.2% and 97.6%, top 99.4% and 97.4% | 42b63fd, whole sign-off |
| mutants, all and control | 85%, 70% | partition 86.7% and 90.0% (own bench alone 86.7% and 80.0%), top 93.3% and 95.0% | 42b63fd, whole sign-off ([mutants](runs/mutants.rst)) |
| setup / hold, sign-off, every mode and corner | 0 or better | partition +0.353 / +0.163 ns, top +0.107 / +0.162 ns | 42b63fd, whole sign-off |
| released top under release 1.3's constraints | 0 or better | capture setup **-0.815 ns** at the TDO flop (slow corner), listed in signoff/pending; every other mode and corner passes | e9a0ffc, whole sign-off |
| flat timing across the levels | 0 or better | `func` setup +0.149 ns, hold +0.151 ns; every mode passes | 42b63fd, `make verify` in the whole sign-off |
| utilization of the counted core | 62%, within one point | partition 62.0%, top 62.1% (band 62.9%) | 42b63fd layouts, `make floorplan-check` ([floorplan](doc/floorplan.rst)) |
| partition die, `die_area_um2` | at most 2,350,000 um2 | 2,349,612 um2 (1,100.16 x 2,135.70 um) | 42b63fd, whole sign-off |
| top die, `die_area_um2` | at most 12,660,000 um2 | 12,570,678 um2 (4,625.28 x 2,717.82 um) | 42b63fd, whole sign-off |
| static IR drop, workload | partition 1.0%, top 0.6% | partition 0.05%, top 0.37% | 42b63fd, whole sign-off |
| static IR drop, memory BIST | as above | partition 0.03%, top 0.18% | 42b63fd, BIST runs of `make signoff` |
| scan chains, 16 within 3% | 3% of the mean | 1,871 to 1,876 flops, shift through every chain passes | 42b63fd, `make verify` |
| global route overflow, top | none (own check) | 0 tracks in both passes | 42b63fd, routing stage |
| equivalence, routed netlists | proved | both levels | 42b63fd, whole sign-off (`equiv`) and `make equiv-routed` in `make ci` |
| DRC and LVS | clean | clean at both levels | 42b63fd, whole sign-off |
| hand-off views against the layout | agree within 50 ps | every part passes; Liberty within 4.1 ps of flat timing in the partition, 23.1 ps at the top (`ref0_tdata`) | 42b63fd, `make views-check` in `make verify` |
| flow against sign-off, setup, 200 worst endpoints | mean and spread within 50 ps (own check) | partition -12 / 21 ps, top -3 / 32 ps | 42b63fd, `make correlation` |
| power, workload | | partition 66.5 mW, whole block 329.1 mW | 42b63fd, whole sign-off |
| sign-off | SIGNOFF PASS at both levels | SIGNOFF PASS at both levels, every own check passes | 42b63fd, `make signoff` |
| release | `signoff run --release` at both levels | SIGNOFF PASS at both levels: partition 30 checks (mutants 86.7% and 80.0% with the own bench), top 31 | 42b63fd, [release 1.1](runs/release_1_1.rst) |
| ECO: sign-off of the ECO'd top | SIGNOFF PASS | SIGNOFF PASS, 31 checks | e9a0ffc, ECO layout, whole sign-off ([record](runs/signoff_release_1_3.rst)) |
| ECO: release 1.3 | `signoff run --release` on the partition and the ECO configuration | SIGNOFF PASS: partition 30 checks, ECO'd top 32 | 7ac85e3, [release 1.3](runs/release_1_3.rst) |
| ECO: setup / hold, sign-off | 0 or better | +0.089 / +0.158 ns; capture +1.891 ns setup at the slow corner | e9a0ffc, ECO layout, whole sign-off |
| ECO: clock edges | at most 150 ps | within the limit at every corner (clocks check passes) | e9a0ffc, ECO layout, whole sign-off |
| ECO: flat timing with the partitions | 0 or better | `func` setup +0.096 ns (slow corner), hold +0.137 ns (fast corner); from `scan_en` in capture setup +1.893 ns and hold +0.771 ns (slow), +0.253 ns hold (fast), every scan enable reached; every mode passes | e9a0ffc, ECO layout, `make verify-block-gap` in the whole sign-off |
| ECO: cells added | at most 800 (own goal) | 698 (696 in release 1.2) | e9a0ffc, ECO layout, frozen check |
| ECO: cells moved / resized / removed | moved 0 (own goal) | 0 / 0 / 99 | e9a0ffc, ECO layout, frozen check |
| ECO: nets rerouted | at most 1,500 (own goal) | 1,466 (1,460 in release 1.2, 2,708 before the eco stage routed around the released wires, commit 3dd4a1c) | e9a0ffc, ECO layout, frozen check |
| ECO: kept ports, pins, pin order, outline, placement | unchanged | unchanged | e9a0ffc, ECO layout, frozen check |
| ECO: global route overflow | none (own check) | **88 tracks**, listed in signoff/pending | e9a0ffc, ECO route stage (release 1.2's, unchanged) of the whole sign-off's build, read by the overflow check |
| ECO: bench, coverage, mutants | every run, 90%, 85% and 70% | 17 of 17 items, 99.4% and 97.5%, 90.0% and 95.0% | e9a0ffc, ECO'd top's sign-off in the whole sign-off |
| ECO: BLOCK_GAP in the workload run | within the run's own intervals | 3,240 (3,203 to 3,277 allowed) | 71e80b3, bench ([bench record](runs/block_gap_bench.rst)) |
| ECO: status capture against `rst_n` | the word from before the reset or 0 | 9 of 9 captures in the resets run (1 before, 8 after); release 1.2's RTL reads 0x00000001 in 6 | 7ac85e3, bench ([record](runs/status_reset_eco.rst)) |
| ECO: scan chains, 16 within 3% | 3% of the mean | 399 to 404 flops of the top's own (mean 401.4), 1,871 to 1,880 in all; shift through every chain passes | e9a0ffc, ECO layout, `make verify-block-gap` |
| ECO: netlist memory BIST | IDCODE 0x27AE1001, under 40,000 cycles | 0x27AE1001, 5,244 cycles | e9a0ffc, ECO layout, `make verify-block-gap` |
| ECO: DRC, LVS, equivalence, IR drop | clean, 0.6% | clean, routed netlist proved, 0.37% workload and 0.18% memory BIST | e9a0ffc, ECO layout, whole sign-off (the routed equivalence against the mended sources: 7ac85e3, `make ci`) |
| ECO: flow against sign-off, setup | within 50 ps (own check) | mean -4 ps, spread 49 ps | e9a0ffc, `make correlation-block-gap` in the whole sign-off |

## Building and checking

Make `build/` a link to a folder outside the checkout before a long run. A
stage runs again only when the content of one of its inputs changes, whatever
the paths of the checkout and of the build folder
([stage keys](runs/stage_keys.rst)), and a fixed thread count repeats a
layout exactly. Give layout runs `THREADS=4`,
which CI uses.

| command | what it does |
|---|---|
| `make ci` | the test command: the sign-off command's lock, design, bench, coverage and mutant checks at both levels and on the ECO's patched sources, `make survivors`, equivalence of the synthesized netlists, both levels through detailed routing and the ECO stage with the global routing overflow check, the stage slack floors, equivalence of the routed netlists, the early sign-off on each placed layout, the floorplan and scan check, and the block interval ECO through its repair and eco stages (the eco stage routes its nets again around the released wires) with its overflow and stage slack checks and the equivalence of its routed netlist with the patched RTL. CI leaves the ECO's GDS, its sign-off and its own checks to `make signoff` |
| `make synth`, `make floorplan` to `make eco` | synthesis and each layout stage of both levels |
| `make gds` | the final GDS of both levels, the top with the partitions merged |
| `make views` | every hand-off view of both levels in `build/handoff/` with its `MANIFEST` |
| `make views-check` | the views against the layouts they came from, and the integration notes' tables against the layout |
| `make integration-tables` | the generated tables of the integration notes, in `doc/generated/` |
| `make verify` | scan shift through every chain, control outputs after reset, netlist memory BIST through the TAP, flat timing, and the view check |
| `make verify-bad` | each of those checks, the flow-to-sign-off correlation and the routing overflow check on bad inputs, which they must reject |
| `make floorplan-check` | the routed layouts against the floorplan and scan targets |
| `make early` | the early sign-off on each placed layout |
| `make signoff` | every level from a clean checkout to GDS, the ECO included, the sign-off command on the partition, the released top and the ECO'd top, the IR drop under memory BIST of each, `make verify`, `make correlation`, `make verify-block-gap`, `make correlation-block-gap` and `make survivors`; every step runs, and the target fails at its end with the list of failed steps. `SIGNOFF_FLAGS=--record` writes the figures into `runs/signoff.csv`, `SIGNOFF_FLAGS=--release` applies the release bars |
| `make correlation` | the flow's slack of every endpoint against the last sign-off run of the same build |
| `make block-gap` | the block interval ECO with the status reset mend on the released top: the patched sources in `build/block_gap/src` and their synthesis, release 1.2's synthesis for the cone stage and, with the mend written into it, for sign-off, the ECO's stages from the released top's database, GDS, views and SDC ([ECO record](runs/block_gap_eco.rst)) |
| `make block-gap-route`, `make block-gap-check` | the ECO through routing with the overflow check, and its stage slack |
| `make bench-block-gap`, `make equiv-routed-block-gap` | the sign-off command's function checks on the patched sources, and equivalence of the ECO's routed netlist with the patched RTL |
| `make verify-block-gap`, `make correlation-block-gap` | the own checks and the flow-to-sign-off correlation on release 1.3 (the released partition with the ECO'd top) |
| `make survivors` | the proofs and defect-case runs for the surviving mutants, and the proof of the ECO's flag |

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

- `make ci` failed at commit f6f6af3, the first time on the routed
  equivalence's missing inner stages and then on a prerequisite that
  named a variable before its definition. It passed from a fresh clone of
  commit 13e03ea in 2,929 s and from one of commit 7ac85e3 in 2,618 s.
- The released top (release 1.1's layout, the ECO's start) misses
  `scan_en` at the falling-edge TDO flop in capture by 0.815 ns at the
  slow corner, in sign-off and in flat timing. Both are listed in
  signoff/pending, so its sign-off ends OPEN and `make verify` ends OPEN.
  Release 1.3's ECO gives that flop its own buffer on the `scan_en` port
  buffer's net.
- The top's `scan_en` tree, which the layout's hold repair lengthened,
  takes up to 15.5 ns to the links at the slow corner, so the partition's
  derived share on `scan_en` is 80% of the test period. The top's
  Liberty asks 16.5 ns of setup on `scan_en` against `clk` there.
- The sign-off command's equivalence on the ECO'd top compares the layout
  with release 1.2's synthesis with the mend written into it, not with a
  synthesis of the mended sources, against which it left 22 registers of
  a transform multiplier undecided. The routed equivalence (`make ci`)
  proves the layout equal to the mended sources.
- Mutants of the ECO's sources: the mended RTL drew two new survivors, 19
  (`u_link2.xform_tail` in the partition's RTL) and 20
  (`u_smem_port.request`), beside 27 and 104. Neither has a test or proof
  yet. The score is 90.0% (27 of 30) against the bar of 85%.
- The bench runs the RTL without delays, so the window of well under a
  nanosecond in which `rst_n` reaches the status flops and the DONE
  synchronizer at different times is not tested, and no capture with fail
  bits set is tested. A START that `trst_n` clears while it crosses into
  `clk` may or may not start a test; the specification does not say which.
- `make verify-bad` does not reach the flat timing cases: its netlist BIST
  case looks for the views in its own work folder and fails. Its flat
  timing case that ties one scan enable low no longer misses, because
  shift has no hold check across clocks into functional D inputs. The new
  cases (scan_en held in capture, `scan_en`'s checks taken out of the
  top's Liberty) were run on their own and failed as they must.
- The ECO's incremental global route (its route stage) ends 88 tracks over
  capacity in the band's west end (own check, listed in signoff/pending);
  detailed routing ends clean, and the eco stage then routes the changed
  nets again around the released wires.
- The ECO's nets rerouted (1,466) stand 34 under its own goal of 1,500. The
  eco stage frees the released wires round each pin that the scratch
  router finds walled in and round each fault it leaves; in the committed
  run its fourth shielding round freed 183 such nets. How many it frees
  depends on the layout, so a later change to the ECO can cross the goal.
- The eco stage's scratch session holds the released wires as special
  wires, which carry no non-default rule; the held clock wires are drawn
  wider to keep their rule's spacing on Metal3 and above, but not on
  Metal1 and Metal2, where a wider wire would wall in the cells' pins.
  Nets routed in the scratch session can sit at the default spacing beside
  a clock wire there; the router's check of the whole layout reports no
  fault, and the clocks check passes.
- The ECO's late-path buffers are chosen from the flow's extraction, which
  read one SRAM input path 0.076 ns better than sign-off did before they
  were added; sign-off now reads +0.089 ns on the ECO'd top.
- Flow against sign-off on the ECO'd top: the spread of setup slack over
  the 200 worst endpoints is 49 ps against the own check's 50 ps (whole
  sign-off of release 1.3), so the check passes by 1 ps.
- `make signoff` lists a level's sign-off as a failed step only when the
  command exits with an error, and the command's OPEN verdict does not, so
  an OPEN level is not in that list; the verdicts of each run are read in
  its record.
- Mutant survivors: none of the nine survivors of the released RTL
  (partition 6, 22, 25, 29, 102, 106; top 18, 27, 104) can be killed at the
  ports, so the scores stay at 86.7% and 80.0% with the own bench
  (partition) and 93.3% and 95.0% (top). Mutant 29 and the engine control
  under any clock tail (18, 106) are proved; 25 and 102 are caught by the
  BIST defect case outside sign-off's count; 6, 22, 27 and 104 rest on
  reading and on traces of every bench run with and without them
  ([mutants](runs/mutants.rst)). The clock tail delays no job, so no
  cycle-count assertion was added.
- On earlier layouts the flow read the hold of some input port paths of
  the partition up to 0.12 ns better than sign-off. On the final layouts
  its hold over every endpoint is at most 8 ps (partition) and 41 ps (top)
  better than sign-off's; what removed the difference was not traced, and
  the flow keeps its 0.15 ns hold margin
  ([flow timing against sign-off](runs/flow_correlation.rst)).
- The partition's global routes end with 82 and 100 tracks over the
  capacity that its layer adjustments keep back, beside the weight SRAMs;
  its settings accept it, the check prints it, and detailed routing ends
  clean.
- The block time's margin is 15 cycles on average, and single gaps between
  block starts reach about 3,240 cycles.
- The reference data inputs carry up to 0.3 pF of wire to their first
  buffer, and the top's Liberty asks up to 23.1 ps less setup than flat
  timing on `ref0_tdata` (17.8 ps on `ref1_tdata`).
- A lockup latch behind a falling-edge flop borrows time, so flat timing and
  the flow can read a setup of 0 ns on it.
- The unit benches under `tests/unit` are run by hand, not by make or CI.
  They test release 1.1's register file and TAP (0x02C unmapped, IDCODE
  version 1); the register file's bench expected an earlier reset value of
  MU and failed until it was corrected.
- Neither sign-off run checks metal or active density ("density was not
  checked" in the DRC notes of both levels), and the layouts hold no
  density fill; the chip's fill has to cover the block.
- No scan patterns are generated in this project.

## Release 1.3

Release 1.3 is commit 7ac85e3: release 1.2 with the status reset mend and
`scan_en` timed in capture, on the released partition. It is **signed
off**: one uninterrupted `make signoff SIGNOFF_FLAGS=--record` from a clean
checkout of commit e9a0ffc, which holds the same design files, with an
empty build folder, ended SIGNOFF PASS for the partition and the ECO'd
top, with every own check on release 1.3 passing
([record](runs/signoff_release_1_3.rst)). Its release run
(`signoff run --release` on the partition, then on the ECO configuration)
ended SIGNOFF PASS on both on the build of the first sign-off of release
1.3, which ran in two parts from commits f6f6af3 and 7ac85e3
([record](runs/signoff_status_reset.rst)); the DEFs of every layout of
that build are the same files as those of the whole sign-off. Lines and
verdicts of the release run are in
[runs/release_1_3.rst](runs/release_1_3.rst). The hand-off, with its
`MANIFEST`, is collected in `build/release_1_3/handoff/` by `make signoff`
and `make verify-block-gap`.

| item | value |
|---|---|
| release commit | 7ac85e3 |
| whole sign-off | commit e9a0ffc: `rxlink` SIGNOFF PASS (29), `tormentil_block_gap` SIGNOFF PASS (31), the released `tormentil` SIGNOFF OPEN on its listed `scan_en` miss ([record](runs/signoff_release_1_3.rst)) |
| release run | SIGNOFF PASS: `rxlink` 30 checks, `tormentil_block_gap` 32 checks, on the first sign-off's build ([release 1.3](runs/release_1_3.rst)) |
| hand-off `MANIFEST` | the whole sign-off's names commit e9a0ffc for every view, without local changes; the release run's build named f6f6af3, at which its views were built; 7ac85e3 changes no view, and the commits after it change only records and documents |

The scripts and patches of the block interval ECO stay in use: release 1.3
is that ECO with two more patches and a last edit of its eco stage.

## Release 1.2

Release 1.2 is commit 156ae9e: the block interval ECO'd top (BLOCK_GAP at
0x02C, IDCODE 0x27AE1001) with the released partition. Its whole sign-off
(`make signoff` from a clean checkout) ended SIGNOFF PASS at every level
with every own check passing, and its release run (`signoff run --release`
on the partition, then on the ECO configuration, on that run's build)
ended **SIGNOFF PASS** on both, so release 1.2 is **signed off at the
release bars**. Lines and verdicts are in
[runs/release_1_2.rst](runs/release_1_2.rst). The hand-off, with its
`MANIFEST`, is collected in `build/release_1_2/handoff/` by `make signoff`
and `make verify-block-gap`.

| item | value |
|---|---|
| release commit | 156ae9e |
| whole sign-off | `rxlink` SIGNOFF PASS (29), `tormentil` SIGNOFF PASS (30), `tormentil_block_gap` SIGNOFF PASS (31) ([record](runs/signoff_block_gap_3.rst)); the earlier runs of commits 71e80b3 and 3dd4a1c ended FAIL and OPEN ([records](runs/signoff_block_gap.rst), [2](runs/signoff_block_gap_2.rst)) |
| release run | SIGNOFF PASS: `rxlink` 30 checks (mutants 86.7% and 80.0% with the own bench), `tormentil_block_gap` 32 checks ([release 1.2](runs/release_1_2.rst)) |
| hand-off `MANIFEST` | names commit 156ae9e without local changes |

## Release 1.1

Release 1.1 is commit 42b63fd, the commit of the closure's final whole
sign-off (SIGNOFF PASS at both levels, every own check passing). Its
release run (`signoff run --release` at both levels, partition first, on
that run's build) ended **SIGNOFF PASS** at both levels, so release 1.1
is **signed off at the release bars**. Lines and verdicts are in
[runs/release_1_1.rst](runs/release_1_1.rst). Release 1.0 (commit 42367a2)
failed the release bars on the partition's mutant score with the design's
own bench (83.3%, [runs/release_1_0.rst](runs/release_1_0.rst)); the bench
now kills the unreset transform engine flag as well.

| item | value |
|---|---|
| commit | 42b63fd |
| whole sign-off | SIGNOFF PASS, `rxlink` 29 checks, `tormentil` 30 checks ([record](runs/signoff_closure.rst), third run) |
| release run | SIGNOFF PASS: `rxlink` 30 checks, `tormentil` 31 checks |
| own checks (`make verify`, `make correlation`) | pass |
| hand-off `MANIFEST` | names commit 42b63fd without local changes |

The release contains the repository at its commit (RTL, testbench,
constraints by mode, flow scripts, pin orders, sign-off configurations and
documents) and the hand-off views that `make views` builds from its
layouts: GDS of the top with the partitions merged and of the partition
alone, abstract LEF, Liberty and SPEF at the slow, typical and fast corners,
the routed netlist, the SDC of each mode and the `MANIFEST`. Views are
built, not committed. What stays open is listed under Open items.
