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

The routed top level (ECO layout of the whole sign-off of commit 42b63fd),
with the four partitions in a row along the south edge and the top's band
of logic and SRAMs along the north edge.

## Status

**Both levels are signed off: the whole sign-off of commit 42b63fd, made
from a clean checkout with `make signoff SIGNOFF_FLAGS=--record`, ended
SIGNOFF PASS for `rxlink` (29 checks) and for `tormentil` (30 checks, the
partition's passing run among them); the static IR drop under memory BIST
at both levels and every own check that the target runs after them passed
(scan shift, four-state control outputs, netlist memory BIST, flat timing,
the views against their layouts, and the flow-to-sign-off correlation)**
([whole sign-off, closure, third run](runs/signoff_closure.rst)). The test
command, `make ci`, passed from a fresh clone of the same commit with an
empty HOME in 1,753 s.

- The block time is 3,185 cycles in the workload run against the
  specification's 3,200, with LANES = 1, on the RTL frozen at commit
  41471f4 ([block time](runs/block_time.rst)).
- Both dies meet their goals at 62% of the counted core:
  2,349,612 um2 (goal at most 2,350,000) and 12,570,678 um2 (at most
  12,660,000).
- The flow times the layout as sign-off does (its cell Liberty, the LEF's
  via resistance, the router's extraction engine and sign-off's corner
  factors): its setup slack agrees with sign-off's within 12 ps on average
  and 32 ps of spread over the 200 worst endpoints of each level
  ([flow timing against sign-off](runs/flow_correlation.rst)).
- The top's global routes end with no overflow, which a check after the
  routing stage holds ([global routing overflow](runs/global_route_overflow.rst)).
- Release 1.1 was run at the release bars on the same commit and layouts
  and ended **SIGNOFF PASS at both levels**: the design's own bench now
  kills 26 of the partition's 30 mutants (86.7%, bar 85%)
  ([release 1.1](runs/release_1_1.rst)). Release 1.0 (commit 42367a2)
  had failed on that score (83.3%).

[doc/integration.rst](doc/integration.rst) is written for the chip's
integrator and lists what stays open with its figures.

## Targets and results

The limits and goals are the specification's, as `signoff/rxlink.limits.toml`
and `signoff/tormentil.limits.toml` hold them. Unless a row says otherwise,
every figure comes from the whole sign-off of commit 42b63fd, run as
`make signoff SIGNOFF_FLAGS=--record` from a clean checkout with an empty
build folder (THREADS = 4), whose record is the third run of
[runs/signoff_closure.rst](runs/signoff_closure.rst) and whose figures are in
[runs/signoff.csv](runs/signoff.csv).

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

## Building and checking

Make `build/` a link to a folder outside the checkout before a long run. A
stage runs again only when the content of one of its inputs changes, and a
fixed thread count repeats a layout exactly. Give layout runs `THREADS=4`,
which CI uses.

| command | what it does |
|---|---|
| `make ci` | the test command: the sign-off command's lock, design, bench, coverage and mutant checks at both levels, equivalence of the synthesized netlists, both levels through detailed routing and the ECO stage with the global routing overflow check, the stage slack floors, equivalence of the routed netlists, the early sign-off on each placed layout and the floorplan and scan check |
| `make synth`, `make floorplan` to `make eco` | synthesis and each layout stage of both levels |
| `make gds` | the final GDS of both levels, the top with the partitions merged |
| `make views` | every hand-off view of both levels in `build/handoff/` with its `MANIFEST` |
| `make views-check` | the views against the layouts they came from, and the integration notes' tables against the layout |
| `make integration-tables` | the generated tables of the integration notes, in `doc/generated/` |
| `make verify` | scan shift through every chain, control outputs after reset, netlist memory BIST through the TAP, flat timing, and the view check |
| `make verify-bad` | each of those checks, the flow-to-sign-off correlation and the routing overflow check on bad inputs, which they must reject |
| `make floorplan-check` | the routed layouts against the floorplan and scan targets |
| `make early` | the early sign-off on each placed layout |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command at both levels (partition first), the IR drop under memory BIST, `make verify` and `make correlation`; `SIGNOFF_FLAGS=--record` writes the figures into `runs/signoff.csv`, `SIGNOFF_FLAGS=--release` applies the release bars |
| `make correlation` | the flow's slack of every endpoint against the last sign-off run of the same build |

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

- Mutant survivors: the design's own bench kills 26 of the partition's 30
  mutants over all modules (86.7%, bar 85%) and 16 of its 20 control
  mutants (80.0%, bar 70%); 6, 22, 25, 29 (all) and 102, 106 (control)
  survive it and the partition's port bench, and need better tests. Their
  status and readings are in [runs/mutants.rst](runs/mutants.rst); the
  readings of 22 and 106 were carried over from the earlier RTL without
  being redone, and no proof was made that 6, 22, 29 and 106 change no
  output. The top's survivors are 18, 27 and 104.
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
- The layout stages' keys include the build folder's path, so a build in
  another folder runs every stage again (with the same results at the
  same thread count).
- Neither sign-off run checks metal or active density ("density was not
  checked" in the DRC notes of both levels), and the layouts hold no
  density fill; the chip's fill has to cover the block.
- No scan patterns are generated in this project.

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
