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
result by 1.175, the growth from the clock tree and the repairs between
synthesis and the final layout on IHP (15 to 20%). The height follows from a
fixed width and is rounded up to whole rows of 3.78 um.

===============================  ==============  ==============
figure                           ``rxlink``      ``tormentil``
===============================  ==============  ==============
synthesized cells                44,709          42,934
scan flops                       5,811           5,284
cell area with scan, um2         735,870         688,763
after growth (x 1.175), um2      864,647         809,296
SRAMs (2 x 1P, 4 x 2P), um2      685,271         685,271
counted core at 62%, um2         2,499,868       2,410,592
core, um                         1,080.00 x      4,520.64 x
                                 2,317.14        2,827.44
die, um                          1,100.16 x      4,625.28 x
                                 2,339.82        2,933.28
placed utilization               58.6%           59.2%
===============================  ==============  ==============

The partition width of 1,080 um is the one at which the top's band, sized
by area, is as tall as its contents need. The band height by area is
(counted core + partitions + keep-out) / core width - strip - partition
height = 440.0 um, and by contents it is the reference strip (40 um), two
2P SRAMs (2 x 136.97 um), the transform band (110 um) and a halo (20 um),
443.9 um. A wider partition makes the top wider and its band thinner by area
while its contents keep their height, so the top's utilization falls below
62%. A narrower one makes the partition taller still. The band is then
denser than the level as a whole, because the strip and the channels count
in the core but hold only buffers: its cells and SRAMs cover about 70% of it.

The check in ``scripts/check_floorplan.py`` accepts 53 to 65% on a placed
layout and 59 to 65% on the final one. The placed window starts lower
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
between the transform pairs, south strip), 261.6 um each at present. The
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

- the west end (at least 120 um) for the register port, the TAP, the BIST
  controller and the scan ports, which enter there;
- the four 2P SRAMs as two facing pairs, ``u_tmem0`` (R0) over ``u_tmem1``
  (MX) and ``u_tmem2`` (R0) over ``u_tmem3`` (MX), side by side, so that all
  four pin rows open onto one transform band of 110 um;
- ``u_smem0`` and ``u_smem1`` side by side in R0 under the 40 um reference
  strip, with their pins facing south onto the broadcast logic;
- the keep-out, 40 um east of ``u_smem1`` and top-aligned with it;
- the rest of the broadcast, the power unit and the sequencer.

The S SRAMs would be centred on the die, but the west end and the 2P pairs
need 1,626 um west of them, so they sit 169.8 um east of the middle. The
broadcast leaves the S SRAM pins southward and runs along the south side of
the band, under the keep-out, to the flop bank above each partition.

The keep-out is 200 x 200 um at (3,326.72, 2,641.12) to (3,526.72,
2,841.12). It is closed to cells by a hard placement blockage and by
splitting the rows around it, and to wires by a routing obstruction on every
routing layer, which the power grid also respects.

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

Power grid
==========

In a partition, Metal1 rails (0.44 um) follow the rows and are joined to
vertical TopMetal1 straps, 10 um wide at a pitch of 75.6 um per pair. The
TopMetal1 straps are the partition's supply pins. Each SRAM gets Metal5
straps, 4 um wide at a pitch of 24 um, across its Metal4 supply pins
(``VDD!``, ``VDDARRAY!``, ``VSS!``), joined to the Metal4 pins below and to
the TopMetal1 straps above.

The top has a ring on TopMetal1 (east and west) and TopMetal2 (north and
south), 20 um wide with 5 um between the rails, VDD outside. Horizontal
TopMetal2 straps, 30 um wide at a pitch of 80 um per pair, cross the whole
core and land by vias on the partitions' TopMetal1 pins. Vertical TopMetal1
straps, 15 um wide, run at the partition pitch divided by 15 (76.0 um), with
an offset that puts one VDD and VSS pair in the middle of every channel. Over
the partitions the blocks' own obstructions cut them, so they remain in the
band, the strip and the channels. The top's SRAMs get the same Metal5 grid as
in a partition.

The chip feeds each rail by six TopMetal2 taps from its rings, three on the
north edge and three on the south edge, at one sixth, one half and five
sixths of the die width. They land on the ring's centre line, which sign-off
takes as the top's power sources.

======  =========  ======================================  ===================
rail    edge       y, um                                   x, um
======  =========  ======================================  ===================
VDD     south      13.92                                   770.88, 2,312.64,
                                                           3,854.40
VDD     north      2,919.36                                same
VSS     south      38.92                                   same
VSS     north      2,894.36                                same
======  =========  ======================================  ===================

These figures follow the die size: they move when synthesis changes the
cell area.

The static IR budget is 2% at 1.25 times the measured power, that is 1.6% at
the measured power, shared as 0.6% in the top grid and 1.0% in a partition.
A placement-stage estimate (all inputs at an activity of 0.2, slow corner,
ideal clocks, each partition taken as 60 mW) gives the figures below. They
rest on clock nets without a tree, whose whole load sits on a few drivers,
and are estimates only.

==============  ===========  ===========  =========
level           worst VDD    worst VSS    budget
==============  ===========  ===========  =========
``rxlink``      1.01%        1.07%        1.0%
``tormentil``   2.00%        1.67%        0.6%
==============  ===========  ===========  =========

The partition's average drop is 0.01%, and its worst points are clock gates
and buffers that drive a whole untreed clock or enable. At the top the
average drop is 0.38% (VDD), and the worst points are buffers east of the
keep-out, where the grid is cut. The top grid does not meet its share yet.

Scan
====

Every flop is a scan flop, in 16 chains. Shift is enabled by ``scan_en``, and
``test_mode`` opens the clock gates. Chain k runs from the top's
``scan_in[k]`` through chain k of ``u_link0`` to ``u_link3`` and then through
the top's segment k to ``scan_out[k]``.

In a partition, chain k runs from ``scan_in[k]`` through its flops into the
lockup latch ``u_lockup<k>``, whose output drives ``scan_out[k]``. The 16
chains hold 363 or 364 flops. At the top, the segments hold 330 or 331 flops
and start after ``u_link3``'s ``scan_out[k]``, so a full chain holds 1,782 to
1,787 flops, within 0.3% of the mean. A segment that changes clock (``clk``,
``reg_clk``, ``tck``) gets a lockup latch at each change, clocked by the
clock before it. The segments are ordered ``clk`` first, so that they take
the partition's clock through its own lockup latch. The top has 20 such
latches at present.

The stages build the chains as follows:

1. The floorplan stage replaces every flop by its scan twin under the same
   name (``dfrbpq`` by ``sdfrbpq``, ``dfrbp`` by ``sdfrbp``), with the shift
   enable joined and the scan input left open.
2. After the first global placement, the flops are split into 16 groups of
   equal size by recursive bisection: along the longer side in a partition,
   in horizontal stripes at the top, where every segment must cross the die
   from ``u_link3`` in the east to the scan ports in the west.
3. Each group is ordered from its chain's start to its end by nearest
   neighbour, then 2-opt and Or-opt moves, one clock after the other.
4. A synchronizer's first stage (a flop that takes a constant or a register
   of another clock, and alone feeds the next flop) is moved into the group
   of its second stage and placed just before it, so that its output reaches
   no other flop and no chain ends on it.

The order is written to ``build/<level>/scan_chains.txt``.
``scripts/check_scan.py`` traces the chains from the layout itself and
measures them:

==========================================  ============  ===============
figure                                      ``rxlink``    ``tormentil``
==========================================  ============  ===============
chains                                      16            16
largest departure from the mean length      0.22%         0.22%
stitching wire, mm                          116.5         145.3
share of the placed half-perimeter wire     4.86%         3.23%
==========================================  ============  ===============

The limit is 5% of the routed wire. At placement the check compares with
the half-perimeter wire, which is the harder measure: on the partition the
global router's wire was 1.46 times the half-perimeter wire. The top's
stitching includes the 16 crossings of about 4.3 mm from ``u_link3`` to the
west edge that the chain order makes necessary.

Placement
=========

Global placement is timing driven at the slow corner, with the SDC in its
layout mode (test inputs free, so repair also sees the shift paths), at a
target density of 0.68 in a partition and 0.72 at the top, where the band is
denser than the level. The chains are stitched after global placement. The
ports are then buffered, the design is repaired for slew, capacitance and
fanout (this builds the ``scan_en`` tree), and detailed placement legalizes it.

The worst setup slack is read in the functional mode at the slow corner, with
5% derates and 3% uncertainty, against a target of -0.40 ns. The top was
placed against the partition's views from its own placement.

=============  ===========  ==========  =============================================
level          WNS, ns      TNS, ns     worst paths
=============  ===========  ==========  =============================================
``rxlink``     -0.135       -1.99       transform multiplier products, weight write
                                        data
``tormentil``  -2.040       -316.0      transform multiplier products, transform to
                                        S SRAM write data
=============  ===========  ==========  =============================================

At the top, the transform engine works between the 2P pairs in the west of
the band and the S SRAMs in the middle, about 1 mm apart. Its lanes spread along
the band, and its paths carry 1 to 2.5 ns of wire and buffers. A register
stage between the transform engine and the S SRAM ports, and copies of the
lane controls (``pipe_valid`` drives all three lanes from one flop), are
needed to reach the target there.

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

Each check exits 1 on a miss. A miss whose key (such as
``rxlink_scan_wire``) stands in the pending list of sign-off is reported as
open, and a key listed there with nothing under it fails. The cases in
``tests/cases/floorplan_pin_side`` and ``tests/cases/scan_open_chain`` show
each check refusing a bad layout.

Not yet checked
===============

- The figures above are placement figures. Utilization, stitching share and
  IR drop are judged again on the routed layout.
- The IR estimates use a flat activity and untreed clocks, and the top grid
  misses its 0.6% share in them.
- The partition abstract used at the top came from the partition's
  placement, so its timing leaves out the clock tree.
