=========================
tormentil-sic floorplan
=========================

The block has two levels. Each receive-link partition (``rxlink``) is a tall
rectangle with its six SRAMs in one column of facing pairs, logic in the bands
between them and down both sides, the broadcast and control ports on the north
edge and the two streams on the south edge. The top (``tormentil``) places four
copies of it in a row along the south edge and fills a band along the north
edge with its own logic and SRAMs. The layout stages in ``flow/`` build this
from the synthesized netlist by finding every macro, port and flop by query,
so a new netlist needs no edit of the scripts.

Outline
=======

Every level is sized so that its standard cells (no fill, decap or antenna
cells) and SRAMs cover 62% of the counted core on the final layout. At the top
the counted core is the core less the four partitions and the keep-out. The
floorplan stage starts from the synthesized cell area, counts each flop at
the size of its scan twin (the swap adds 14.5 um2 a flop), and multiplies the
result by the growth from the clock tree and the repairs between synthesis
and the final layout. The growth of each level is measured, as the ECO
layout's standard cell area over the synthesized area with scan, and set in
``flow/settings/`` with the run that gave it: 1.118 in a partition and 1.121
at the top, from the closure build of the block schedule's RTL (commit
41471f4) with the flow that times as sign-off does. The outline is always
derived from the synthesis area times this factor over 62%, so that an RTL
change moves the outline with the cells. The height follows from a fixed
width and is rounded up to whole rows of 3.78 um. The figures below are
those of the layouts built with these factors (``make floorplan-check`` on
the build of commit be23fac, THREADS = 4), and the utilization is measured
on the ECO's layout. The specification's die goals (at most 2,350,000 and
12,660,000 um2) are the dies that 62% gives, with one point allowed.

===============================  ==============  ==============
figure                           ``rxlink``      ``tormentil``
===============================  ==============  ==============
cell area with scan, um2         651,466         695,182
growth                           1.118           1.121
SRAMs (2 x 1P, 4 x 2P), um2      685,271         685,271
die, um                          1,100.16 x      4,625.28 x
                                 2,135.70        2,717.82
die, um2                         2,349,612       12,570,686
final cell area, um2             728,937         785,831
final utilization                62.0%           62.1%
===============================  ==============  ==============

Earlier builds show how the top's growth moves with its band and its
repairs: 1.183 on the RTL of commit 4288971 with the flow of that time,
whose extraction read the slow corner light and whose ECO repaired with
0.2 ns of margin, and 1.165 on the block schedule's RTL with the same flow.

At the top the width is that of the partition row, and the height is the
strip (40 um), the partitions and the band above them. The band takes the
larger of two heights. By area it is (counted core + partitions + keep-out)
/ core width - strip - partition height. By contents it is the
stack of a 2P pair, two SRAMs (2 x 136.97 um) around a transform band of
at least 120 um, with a halo of 20 um above the partitions, 413.9 um. By
area it is 434.7 um, so the band is set by area. The band is denser than
the level as a whole, because the strip and the channels count in the core
but hold only buffers. Outside the SRAMs and the keep-out, its cells cover
62.9% of it on the ECO's layout (780,468 of 1,239,851 um2).

The band cannot be made taller for its wires without leaving the level's
window. A band of 443.9 um, with a transform band of 150 um, left 703 tracks
of overflow at global route against 3,107 at 413.9 um, but the level came
to 56.3% on the final layout.

The check in ``scripts/check_floorplan.py`` accepts 53 to 65% on a placed
layout and 61 to 63% on the final (ECO) one. The placed window starts lower
because the clock tree and the later repairs are still to come.

Partition
=========

The six SRAMs form one column, centred across the core. Every pair faces one
logic band: the upper SRAM is in R0 and the lower one in MX, so that both rows
of pins (all on the SRAM's south edge in R0) open onto the band between them.
From north to south the column holds ``u_wmem0`` over ``u_wmem1`` around the
weight unit, where the broadcast enters, then ``u_tmem0`` over ``u_tmem1`` and
``u_tmem2`` over ``u_tmem3`` around the transform engine, nearer the south edge
where the streams enter and leave. The weight band is 120 um and the two
transform bands 110 um. The height that the macros and bands leave is shared
equally among four gaps (north strip, between the weight and transform pairs,
between the transform pairs, south strip), 212.5 um each at present. The
column leaves about 148 um beside the weight SRAMs and 189 um beside the 2P
SRAMs on each side, halos included. These columns carry every north to south
route, since an SRAM blocks Metal1 to Metal4 and only Metal5 crosses it.

Each SRAM has a placement halo of 20 um, 8 um on its pin edge. Its 64 capture
flops (the flop behind each data output) are held in a 20 um strip just
outside the pin halo, because a read takes about 6.5 ns of the 8 ns period
and leaves no time for a long wire in front of the flop.

============  ==========  ====================================================
edge          stretch     ports, in order from the west
============  ==========  ====================================================
north         2 to 47%    ``scan_in[0:15]``, ``test_mode``, ``scan_en``,
                          ``mbist_*``, ``cfg_*``, ``sts_*``, ``bc_start``,
                          ``bc_valid``, ``bc_norm``, ``bc_ref``, ``bc_addr``,
                          ``bc_exp0``, ``bc_exp1``
north         48 to 52%   ``clk``, ``rst_n``
north         53 to 98%   ``bc_data[0:63]``, ``scan_out[0:15]``
south         whole edge  ``rx_tdata[0:31]``, ``rx_tvalid``, ``rx_tready``,
                          ``out_tdata[0:31]``, ``out_tvalid``, ``out_tready``
============  ==========  ====================================================

The scan inputs are at the west end and the scan outputs at the east end, so
that the top joins one partition's outputs to the next one's inputs across a
channel. The pin order files in ``flow/pins/`` hold these tables. Pins are on
Metal4 (north and south) and Metal3 (west and east), spread evenly over their
stretch and snapped to the tracks.

Signals route on Metal2 to Metal5.

Top
===

The partitions sit in a row in R0, 41.6 um above the south edge of the core,
with channels of 39.84 um (the pitch is rounded down to the site grid, so no
channel exceeds 40 um). The strip below them holds the port buffers of the
``rx*`` and ``out*`` ports. A partition has a halo of 4 um only, so that the
channels keep rows for repeaters. Soft placement blockages over the strip and
the channels keep global placement from spreading logic into them, while
buffering and legalization can still use their rows.

The band above the partitions holds, from west to east:

- the west end (120 um) for the register port, the TAP, the BIST controller
  and the scan ports, which enter there;
- the four 2P SRAMs as two facing pairs side by side, ``u_tmem0`` (R0) over
  ``u_tmem1`` (MX) and ``u_tmem2`` (R0) over ``u_tmem3`` (MX), 80 um apart,
  so that all four pin rows open onto one transform band;
- the transform logic, 860 um wide and the full height of the band, where
  the transform engine and the power unit are placed;
- ``u_smem0`` and ``u_smem1`` side by side in R0, 40 um apart, with their pins
  facing south onto the broadcast logic;
- the keep-out, about 75 um east of ``u_smem1``, under a 40 um strip;
- the rest of the broadcast and its last flop bank.

Every SRAM reaches the north edge of the core. The reference ports above
them route in the core margin and across the SRAMs on Metal5. The lower 2P
SRAMs keep a halo of 20 um above the partitions, which is the way to the
ports of ``u_link0`` and ``u_link1`` under them, and the transform band takes
the rest of the band's height (at least 120 um).

The transform engine and the power unit work on both stores: they read and
write the 2P SRAMs, and write and read the S SRAMs. They are therefore placed
between the two groups. With the S SRAMs at the middle of the die and the
2P pairs at the west end, global placement put the transform engine east of
the S SRAMs, in the largest free area, and every 2P SRAM wire crossed the
band under the S SRAMs. The broadcast leaves the S SRAM pins southward and
runs along the south side of the band to the flop bank above each partition.

The keep-out is 200 x 200 um. Its east edge is placed on the middle of the
gap between two TopMetal1 strap pairs of the power grid, so that the pair
beside it remains for the logic east of it. It is closed to cells by a hard
placement blockage and by removing the rows within 2 um of it, and to wires
by a routing obstruction on every routing layer, which the power grid also
respects.

=====  ================  =====================================================
edge   stretch           ports, in order from the west or the south
=====  ================  =====================================================
north  4 to 47%          ``ref0_*``, ``ref1_*``
north  49 to 51%         ``clk``, ``rst_n``
north  53 to 96%         ``ref2_*``, ``ref3_*``
south  under link i      ``rx<i>_tdata[0:31]``, ``rx<i>_tvalid``,
                         ``rx<i>_tready``, ``out<i>_tdata[0:31]``,
                         ``out<i>_tvalid``, ``out<i>_tready``
west   78 to 86%         ``test_mode``, ``scan_en``, ``scan_in[0:15]``,
                         ``scan_out[0:15]``
west   86 to 89%         ``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo``
west   89 to 99%         ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_we``,
                         ``reg_ack``, ``reg_addr``, ``reg_wdata``,
                         ``reg_rdata``
=====  ================  =====================================================

Top signals route on Metal2 to TopMetal1, and TopMetal2 carries power alone.
The partition abstract blocks Metal1 to Metal5 over its whole outline, so top
signals cross a partition on TopMetal1 only, and every horizontal top wire
runs in the band, the strip or the core margin.

Power grid
==========

In a partition, Metal1 rails (0.44 um) follow the rows and are joined to
vertical TopMetal1 straps, 10 um wide at a pitch of 75.6 um per pair. The
TopMetal1 straps are the partition's supply pins. Each SRAM gets Metal5
straps, 4 um wide at a pitch of 24 um, across its Metal4 supply pins
(``VDD!``, ``VDDARRAY!``, ``VSS!``), joined to the Metal4 pins below and to
the TopMetal1 straps above.

The top has a ring on TopMetal1 (east and west) and TopMetal2 (north and
south), 20 um wide with 5 um between the rails, VDD outside. Its grid follows
the partitions' supply pins, so that every pin is fed at both ends:

- Vertical TopMetal1 straps, 15 um wide, lie over the pins, with VSS and VDD
  37.8 um apart as in the pins. Their pitch is the partition pitch divided
  by 15 (76.0 um), a little over the pins' 75.6 um, and the middle strap lies
  on the middle pin, so no strap is more than 2.8 um off its pin. They stop
  at the partitions and remain in the strip and the band.
- Over the partitions, upright TopMetal2 straps, 24 um wide, lie over the
  same pins from the strip to 20 um above the partitions. They join the pins
  through TopVia2 along their whole length, and the TopMetal1 straps of the
  strip and the band at their ends.
- Horizontal TopMetal2 straps, 30 um wide at a pitch of 80 um per pair, cross
  the band only.
- Each channel holds a VDD strap of the set and a 12 um VSS strap of its own.

The top's SRAMs get the same Metal5 grid as in a partition.

Two details of the top grid keep it clean under the router's check:

- A TopMetal1 strap can straddle the side edge of an SRAM. The vias of the
  Metal1 rails beside the SRAM and those of its Metal5 straps then land on
  one strap with cuts on different grids, which gave 357 TopVia1 cut spacing
  and cut short markers. The rows are therefore removed from the side halos
  of the SRAMs, which hold no cell anyway, and only the SRAM's vias remain.
- The grid stops a strap 0.81 um short of a routing obstruction, inside the
  TopMetal1 spacing of 1.64 um. While the grid is built, the keep-out's
  obstructions on TopMetal1 and TopMetal2 are widened by 2 um and put back
  afterwards, and the rows within 2 um of the keep-out are removed, because
  their rails could not reach a strap.

The chip feeds each rail by six TopMetal2 taps from its rings, three on the
north edge and three on the south edge, at one sixth, one half and five
sixths of the die width. They land on the ring's centre line, which sign-off
takes as the top's power sources (``[power]`` in ``signoff/tormentil.toml``).

======  =========  ======================================  ===================
rail    edge       y, um                                   x, um
======  =========  ======================================  ===================
VDD     south      13.92                                   770.88, 2,312.64,
                                                           3,854.40
VDD     north      2,703.90                                  same
VSS     south      38.92                                   same
VSS     north      2,678.90                                  same
======  =========  ======================================  ===================

The north figures follow the die height, so they move when synthesis changes
the cell area, and the table in ``signoff/tormentil.toml`` must move with
them.

The static IR budget is 2% at 1.25 times the measured power, that is 1.6% at
the measured power, shared as 0.6% in the top grid and 1.0% in a partition.
At the top, sign-off draws each partition at its own power: that of the
partition's own sign-off run for the workload, and that of its own BIST
run under memory BIST, which ``make signoff`` carries from that run's
report into ``signoff/rxlink_bist_power.toml`` (``scripts/bist_power.py``).
The BIST figures count activity over the first test of the bench's BIST
run alone, over the window that the bench's run reports
(``bench_mbist_start_ns`` to ``bench_mbist_end_ns``, 72.4 to 113.8 us), so
that the TAP set-up, the traffic and the second test do not dilute it. The
table gives sign-off's figures from the whole sign-off of commit 42b63fd
and the BIST runs of the same ``make signoff``.

===========================  ==========  ==========  ==========  ======
case                         power, mW   worst VDD   worst VSS   limit
===========================  ==========  ==========  ==========  ======
``tormentil``, workload      329.1       0.37%       0.31%       0.6%
``tormentil``, memory BIST   159.27      0.18%       0.15%       0.6%
``rxlink``, workload         66.5        0.05%       0.04%       1.0%
``rxlink``, memory BIST      30.62       0.03%       0.03%       1.0%
===========================  ==========  ==========  ==========  ======

The top's worst drop lies over the middle partitions: 4.44 mV on VDD over
``u_link1`` and 3.77 mV on VSS over ``u_link2`` in the whole sign-off of
commit 42b63fd (3.18 mV on VDD over ``u_link1`` on the layouts of commit
98472a0).

Scan
====

Every flop is a scan flop, in 16 chains. Shift is enabled by ``scan_en``, and
``test_mode`` opens the clock gates. Chain k runs from the top's
``scan_in[k]`` through chain k of ``u_link0`` to ``u_link3`` and then through
the top's segment k to ``scan_out[k]``.

In a partition, chain k runs from ``scan_in[k]`` through its flops into the
lockup latch ``u_lockup<k>``, whose output drives ``scan_out[k]``. The 16
chains hold 359 or 360 flops. At the top, the segments hold 402 or 403 flops
and start after ``u_link3``'s ``scan_out[k]``, so a full chain holds 1,838 to
1,843 flops, within 0.14% of the mean.

A top segment can hold flops of three clocks (``clk``, ``reg_clk``,
``tck``). Every segment starts and ends on ``clk``, so that it needs no
latch behind the partition's own lockup latch, and its ``scan_out[k]`` is
timed against ``clk`` with its hold check. The ``reg_clk`` and ``tck``
flops, which sit in the west end, are taken in one detour from the ``clk``
path. A lockup latch is added at each change of clock. It is open while the
launching clock is low, so the last bit of a run reaches the next run half a
cycle after its launching edge. Behind a falling-edge flop (the TAP's
``tdo``) the latch takes the clock ahead of that flop's inverter, because
through the inverter it would open on the rising edge and race the later
clock tree of the next run. A segment with all three clocks gets three
latches and one with ``clk`` alone none. The top has 37 such latches at
present.

The stages build the chains as follows:

1. The floorplan stage replaces every flop by its scan twin under the same
   name (``dfrbpq`` by ``sdfrbpq``, ``dfrbp`` by ``sdfrbp``), with the shift
   enable joined and the scan input left open.
2. After the first global placement, the flops are split into 16 groups of
   equal size by recursive bisection: along the longer side in a partition,
   in horizontal stripes at the top, where every segment crosses the band
   once, from ``u_link3`` in the east to the scan ports in the west.
3. A synchronizer's first stage (a flop that takes a constant or a register
   of another clock, through buffers, inverters or the reset bypass of test
   mode, and feeds one flop of its own clock) is moved into the group of its
   second stage, in exchange for the nearest free flop there. Each group
   then goes to the chain whose ends lie nearest its middle.
4. The ``clk`` flops of a group are ordered along one path from the chain's
   start to its end by nearest neighbour, then 2-opt and Or-opt moves. At
   the top the ``reg_clk`` and then the ``tck`` flops are ordered the same
   way into the detour, which leaves the path where it adds the least wire,
   but never after its last flop and never between the two stages of a
   synchronizer.
5. Within each run of one clock, the falling-edge flops go first, because
   one behind a rising-edge flop of the same clock would take that flop's
   new bit in the same cycle. Each first stage goes just before its second
   stage, so that its output reaches no other flop and no chain ends on it.

The order is written to ``build/<level>/scan_chains.txt``.
``scripts/check_scan.py`` traces the chains from the layout itself. It
fails an open chain, a length more than 3% from the mean, a change of clock
without a lockup latch clocked by the clock before it, a first stage not
followed by its second stage, and stitching of 5% of the routed wire or
more. The figures below come from the ECO's layouts of commit 9f3adc4
(``make floorplan-check``):

==========================================  ============  ===============
figure                                      ``rxlink``    ``tormentil``
==========================================  ============  ===============
chains                                      16            16
flops in a full chain                       359 or 360    1,838 to 1,843
largest departure from the mean length      0.14%         0.14%
lockup latches                              16            37
stitching wire, mm                          118.0         147.5
share of the routed wire                    4.01%         3.96%
==========================================  ============  ===============

On a placed layout the check compares with the half-perimeter wire, which is
the harder measure: on the partition the global router's wire was 1.46 times
the half-perimeter wire.

Placement
=========

Global placement is timing driven at the slow corner, with the SDC in its
layout mode (test inputs free, so repair also sees the shift paths), at a
target density of 0.68 in a partition and 0.72 at the top, where the band is
denser than the level. At the top it is also routability driven, so that it
swells cells where the global routes crowd, because the band's wires rather
than its cells set the room it needs. The chains are stitched after global
placement. The ports are then buffered, the design is repaired for slew,
capacitance and fanout (this builds the ``scan_en`` tree), and setup is
repaired on the placed wires with the clock still ideal. At the top the
buffers of the ``scan_en`` tree are then kept from later repair, because
setup repair after the clock tree removed some of them and left a net with
11 loads against the limit of 8. Detailed placement legalizes the result.

Every stage times the slow and the fast corner, because repair at the slow
corner alone left hold misses at the fast one, where the clock trees' skews
differ. The worst setup slack is read in the functional mode at the slow
corner, with 5% derates and 3% uncertainty. The stage slack check
(``scripts/check_stage_slack.py``) holds placed setup to -0.40 ns, 5% of the
8 ns period, since the clock tree and the later repairs still follow, and
the ECO's setup and hold to 0. The top was placed against the partition's
views from its ECO stage.

=============  ===========  ==========  =============================================
level          WNS, ns      TNS, ns     worst paths
=============  ===========  ==========  =============================================
``rxlink``     +0.143       0           weight unit operand sums
                                        (``u_wunit.operand_sum_b``)
``tormentil``  -0.217       -0.974      transform butterfly's odd inputs
                                        (``u_xform.u_bfly.diff_odd_im``)
=============  ===========  ==========  =============================================

After the ECO the partition has +0.584 ns of setup slack and +0.162 ns of
hold slack, and the top +0.124 ns and +0.165 ns.

Routing
=======

Global routing keeps back part of each layer's capacity (the adjustments in
``flow/settings/route.tcl``), and detailed routing runs until no violation
remains. At the top the horizontal wires have Metal3 and Metal5 only, in the
band, the strip and the core margin, and the vertical ones Metal2, Metal4
and TopMetal1. The band carries three kinds of traffic:

- the wires of the four 2P SRAMs to the transform logic, where those of the
  western pair cross the eastern pair's transform band or run over the
  eastern pair on Metal5;
- the broadcast, from the S SRAM pins along the south side of the band to
  the flop bank above each partition;
- the ports of ``u_link0`` and ``u_link1`` under the 2P pairs, reached
  through the west end, the 80 um gap between the pairs and the 20 um under
  the lower SRAMs.

With the S SRAMs at the middle of the die, global placement put the
transform engine east of them, and the first global route overflowed by
27,489 tracks, up to 204% of capacity near (3,067, 2,462) under
``u_smem1``. Moving the transform logic between the two SRAM groups removed
most of it, and the later steps were judged at global route the same way:

=====================================================  =========  =========  ===========
step                                                   band, um   overflow   final
                                                                  tracks     utilization
=====================================================  =========  =========  ===========
S SRAMs at the middle, pairs under a reference strip   443.9      27,489
transform logic between the 2P pairs and S SRAMs       443.9      1,279
pairs at the north edge, transform band 150 um         443.9      887
80 um between the pairs, routability-driven placement  443.9      703        56.3%
transform band 128 um                                  421.9      1,398      58.9%
transform band 120 um                                  413.9      2,631      60.0%
S SRAMs at the north edge, keep-out on a strap gap     413.9      3,107      60.0%
band set by area, commit aca6611                       430.7      210        61.9%
band set by area, commit 9f3adc4                       430.8      874        63.6%
block schedule's RTL, commit 9d36b76                   449.7      167        61.3%
no routing capacity kept back at the top, be23fac      434.7      0          62.1%
=====================================================  =========  =========  ===========

The rows up to the seventh were routed with an earlier, smaller netlist,
and show the trade between the band's height and its wires. In the last two
the band is set by area. At commit aca6611 its 134.1 um transform band left
210 tracks of overflow, in the eastern pair's transform band and under the
S SRAMs. With the grid over the partitions' pins and the later netlist it
left 874 tracks, and 167 on the block schedule's RTL. That overflow was
counted against the capacity that the layer adjustments keep back: the
straps' via stacks and the facing SRAM pins take most of the band's
vertical tracks, and the 10 to 30% kept back of the rest left edges short
where detailed routing still found room. The top now keeps nothing back and
both passes of global routing end with no overflow, which
``scripts/check_route_overflow.py`` holds after every routing stage (run
record "Global routing overflow of the top"). Detailed routing clears the
overflow in every run, and the finishing and ECO stages find no routing
rule or antenna violation.

Detailed routing runs on a layout with fill cells, after antenna repair on
the global routes. A diode goes beside every input of a partition, every
gate that a partition drives and every gate behind a reference port, whose
wire from the north edge runs across the margin or over an SRAM. Inside
the partition a diode stands beside each of its own input pins, so that
its abstract gives every input a diffusion area: one input's own wire had
read a ratio of 197 against 200, and the top's short way into the pin
broke it. A net into a partition that detailed routing still leaves over
the ratio is routed again on Metal5 and above.

Running the stages
==================

Each stage is a Tcl script for the router, run from the project's root. It
reads ``LEVEL`` (``rxlink`` or ``tormentil``), ``NETLIST``, ``SDC`` and
``BUILD_DIR`` (default ``build/<level>``), and at the top ``RXLINK_LEF`` and
``RXLINK_LIB``, the partition's abstract and slow timing view.

==================  ======================  ===================================
script              reads                   writes
==================  ======================  ===================================
``floorplan.tcl``   netlist                 ``floorplan.odb``, ``.def``
``pdn.tcl``         ``floorplan.odb``       ``pdn.odb``, ``.def``
``place.tcl``       ``pdn.odb``             ``place_global.odb``, ``.def``,
                                            ``place.odb``, ``.def``,
                                            ``place_timing.rpt``,
                                            ``scan_chains.txt``
==================  ======================  ===================================

The floorplan stage sources ``scan_swap.tcl``, ``macros.tcl`` and
``pins.tcl``, and the placement stage ``scan_stitch.tcl``. The settings of
each level, arranged by stage, are in ``flow/settings/<level>.tcl``.

``flow/check.tcl`` runs both checks on a level's DEF (``INPUT`` names the
stage). You can also run them alone::

    openroad -python scripts/check_floorplan.py rxlink build/rxlink/place.def
    openroad -python scripts/check_scan.py tormentil build/tormentil/place.def \
        --partition build/rxlink/place.def
    openroad -python scripts/picture.py build/rxlink/place.def doc/images/rxlink_placed.png

``make floorplan-check`` runs both on the ECO's layouts of both levels.

Each check exits 1 on a miss. A miss whose key (such as
``rxlink_scan_wire``) stands in the pending list of sign-off is reported as
open, and a key listed there with nothing under it fails. These cases show
the checks refusing a bad input:

==================================  ========================================
case                                bad input
==================================  ========================================
``tests/cases/floorplan_pin_side``  ``rx_tvalid`` moved to the north edge
``tests/cases/scan_open_chain``     a scan input cut, which opens one chain
``tests/cases/scan_sync_order``     a synchronizer's two stages swapped, so
                                    that the first stage drives the scan
                                    input of another flop
``tests/cases/stage_slack``         a setup slack of -0.050 ns, and a placed
                                    one of -0.450 ns
==================================  ========================================

Not yet checked
===============

- Global routing at the top still overflows by 874 tracks, which detailed
  routing clears. A netlist that grows the top's cells makes the band taller
  by area and lowers it, and one that shrinks them raises it.
- The router's own routing and antenna checks are clean, but sign-off's DRC,
  LVS and other checks have not run on the layouts since the grid change.
- The window of the memory BIST IR figures is given in nanoseconds from an
  RTL run of the bench, and must move if the bench changes ahead of the
  test.
