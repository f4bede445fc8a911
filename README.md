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

The routed top level (ECO layout of commit 42367a2), with the four
partitions in a row along the south edge and the top's band of logic and
SRAMs along the north edge.

## Status

**Both levels are signed off: the whole sign-off of commit 42367a2, made
from a clean checkout with `make signoff SIGNOFF_FLAGS=--record`, ended
SIGNOFF PASS for `rxlink` (29 checks) and for `tormentil` (30 checks, the
partition's passing run among them)**
([whole sign-off, closure](runs/signoff_closure.rst)). The same target's
own checks after the sign-off runs (scan shift, four-state control
outputs, netlist memory BIST, flat timing, the views against their
layouts, the IR drop under memory BIST) passed, except one: the flow's
setup slack at the top spreads 53 ps around sign-off's over its 200 worst
endpoints, against the 50 ps that `make correlation` allows (mean 4 ps),
so `make signoff` ends with an error at that last step. It is listed
under Open items.

- The block time is 3,185 cycles in the workload run against the
  specification's 3,200, with LANES = 1, on the RTL frozen at commit
  41471f4 ([block time](runs/block_time.rst)).
- Both dies meet their goals at 62% of the counted core:
  2,349,612 um2 (goal at most 2,350,000) and 12,570,678 um2 (at most
  12,660,000).
- The flow now times the layout as sign-off does (its cell Liberty, the
  LEF's via resistance, sign-off's corner factors), and its setup slack
  agrees with sign-off's within a few ps on average
  ([flow timing against sign-off](runs/flow_correlation.rst)).
- The top's global routes end with no overflow, which a check after the
  routing stage holds ([global routing overflow](runs/global_route_overflow.rst)).
- Release 1.0 was run at the release bars on the same commit and layouts
  and ended SIGNOFF FAIL at both levels for one cause: at a release only
  the design's own bench counts for mutants, and it kills 25 of the
  partition's 30 (83.3% against 85%); the partition's bench at its own
  ports, which the whole sign-off counts, kills three more. The top passes
  every release bar of its own and fails only on the partition's verdict
  ([release 1.0](runs/release_1_0.rst)). **The design is therefore signed
  off by the whole sign-off, but not at the release bars.**

[doc/integration.rst](doc/integration.rst) is written for the chip's
integrator and lists what stays open with its figures.

## Targets and results

The limits and goals are the specification's, as `signoff/rxlink.limits.toml`
and `signoff/tormentil.limits.toml` hold them. Unless a row says otherwise,
every figure comes from the whole sign-off of commit 42367a2, run as
`make signoff SIGNOFF_FLAGS=--record` from a clean checkout with an empty
build folder (THREADS = 4), whose record is
[runs/signoff_closure.rst](runs/signoff_closure.rst) and whose figures are in
[runs/signoff.csv](runs/signoff.csv).

| target | limit or goal | measured | commit, run |
|---|---|---|---|
| partition cells, planned 24,000 | at most 72,000 | 35,136 synthesized | 42367a2, whole sign-off |
| top own cells, planned 26,000 | at most 78,000 | 37,270 synthesized | 42367a2, whole sign-off |
| LANES | 1 to 3, set by the first count | 1 | 91bc643, [first synthesis](runs/lanes.rst) |
| block time, `block_cycles` | at most 3,200 cycles | 3,185 | 42367a2, bench workload run in the whole sign-off |
| memory BIST, `mbist_cycles` | under 40,000 cycles | 5,256 (RTL), 5,244 (final netlist) | 42367a2, bench BIST run and `make verify` |
| bench, both levels | every run passes | 14 of 14 (partition), 16 of 16 (top) items | 42367a2, whole sign-off |
| coverage, lines and branches | 90% | partition 99.2% and 97.6%, top 99.4% and 97.4% | 42367a2, whole sign-off |
| mutants, all and control | 85%, 70% | partition 86.7% and 90.0%, top 93.3% and 95.0% | 42367a2, whole sign-off ([mutants](runs/mutants.rst)) |
| setup / hold, sign-off, every mode and corner | 0 or better | partition +0.352 / +0.163 ns, top +0.147 / +0.071 ns | 42367a2, whole sign-off |
| flat timing across the levels | 0 or better | `func` setup +0.153 ns, hold +0.072 ns; every mode passes | 42367a2, `make verify` in the whole sign-off |
| utilization of the counted core | 62%, within one point | partition 62.0%, top 62.1% (band 62.9%) | 42367a2 layouts, `make floorplan-check` ([floorplan](doc/floorplan.rst)) |
| partition die, `die_area_um2` | at most 2,350,000 um2 | 2,349,612 um2 (1,100.16 x 2,135.70 um) | 42367a2, whole sign-off |
| top die, `die_area_um2` | at most 12,660,000 um2 | 12,570,678 um2 (4,625.28 x 2,717.82 um) | 42367a2, whole sign-off |
| static IR drop, workload | partition 1.0%, top 0.6% | partition 0.05%, top 0.37% | 42367a2, whole sign-off |
| static IR drop, memory BIST | as above | partition 0.03%, top 0.18% | 42367a2, BIST runs of `make signoff` |
| scan chains, 16 within 3% | 3% of the mean | 1,871 to 1,875 flops, shift through every chain passes | 42367a2, `make verify` |
| global route overflow, top | none (own check) | 0 tracks in both passes | 42367a2, routing stage |
| equivalence, routed netlists | proved | both levels | 42367a2, whole sign-off (`equiv`) and `make equiv-routed` |
| DRC and LVS | clean | clean at both levels | 42367a2, whole sign-off |
| hand-off views against the layout | agree within 50 ps | every part passes; Liberty within 3.9 ps of flat timing in the partition, 23.0 ps at the top (`ref0_tdata`) | 42367a2, `make views-check` in `make verify` |
| flow against sign-off, setup, 200 worst endpoints | mean and spread within 50 ps (own check) | partition -15 / 43 ps, **top -4 / 53 ps (miss)** | 42367a2, `make correlation` |
| power, workload | | partition 66.5 mW, whole block 328.9 mW | 42367a2, whole sign-off |
| sign-off | SIGNOFF PASS at both levels | SIGNOFF PASS at both levels | 42367a2, `make signoff` |
| release | `signoff run --release` at both levels | SIGNOFF FAIL at both levels: partition mutants 83.3% with the own bench (bar 85%); the top fails only on the partition's verdict | 42367a2, [release 1.0](runs/release_1_0.rst) |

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

- Release bar on mutants: at a release only the design's own bench counts,
  and it kills 25 of the partition's 30 mutants (83.3% against 85%). The
  partition's port bench (`tests/rxlink_ports`) kills three more
  (`u_xform.busy_q` and `u_mbist.state` never reset, an inversion in
  `u_wunit.slot_early`), which count only in the whole sign-off. The
  survivors need better tests in the design's own bench.
- The flow-to-sign-off correlation check (`make correlation`) fails at the
  top: setup spread 53 ps over sign-off's 200 worst endpoints against the
  50 ps it allows (mean -4 ps; from -117 to +146 ps); the partition passes
  at 43 ps. The spread comes from the router's extraction, whose
  capacitance differs from sign-off's net by net around its mean excess of
  3.25%. `make signoff` therefore ends with an error after every other
  step passed.
- In a session that holds both corners the flow reads the hold of some
  input port paths of the partition up to 0.12 ns better than sign-off;
  the flow keeps 0.15 ns of hold margin for that, and the cause was not
  traced.
- The partition's global routes end with 82 and 100 tracks over the
  capacity that its layer adjustments keep back, beside the weight SRAMs;
  its settings accept it, the check prints it, and detailed routing ends
  clean.
- The block time's margin is 15 cycles on average, and single gaps between
  block starts reach about 3,240 cycles.
- Mutant survivors are listed with their status in
  [runs/mutants.rst](runs/mutants.rst); several readings were carried over
  from the earlier RTL without being redone.
- The reference data inputs carry up to 0.3 pF of wire to their first
  buffer, and the top's Liberty asks up to 23 ps less setup than flat
  timing on `ref0_tdata`.
- A lockup latch behind a falling-edge flop borrows time, so flat timing and
  the flow can read a setup of 0 ns on it.
- No scan patterns are generated in this project.

## Release 1.0

Release 1.0 is commit 42367a2, the commit of the closure's whole sign-off
(SIGNOFF PASS at both levels). Its release run (`signoff run --release`
at both levels, partition first, on that run's build) ended **SIGNOFF FAIL**
at both levels, so release 1.0 is **not signed off at the release bars**:
the partition's mutant score with the design's own bench is 83.3% against
85%, and the top fails only because of the partition's verdict. Lines and
verdicts are in [runs/release_1_0.rst](runs/release_1_0.rst).

| item | value |
|---|---|
| commit | 42367a2 |
| whole sign-off | SIGNOFF PASS, `rxlink` 29 checks, `tormentil` 30 checks ([record](runs/signoff_closure.rst)) |
| release run | SIGNOFF FAIL: `rxlink` on mutants (83.3%, bar 85%), `tormentil` on levels |
| own checks (`make verify`) | pass; `make correlation` fails at the top (spread 53 ps against 50 ps) |

The release contains the repository at its commit (RTL, testbench,
constraints by mode, flow scripts, pin orders, sign-off configurations and
documents) and the hand-off views that `make views` builds from its
layouts: GDS of the top with the partitions merged and of the partition
alone, abstract LEF, Liberty and SPEF at the slow, typical and fast corners,
the routed netlist, the SDC of each mode and the `MANIFEST`. Views are
built, not committed. What stays open is listed under Open items, the
release bar on mutants first.
