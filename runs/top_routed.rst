=======================
Run: top band routed
=======================

The congestion map of the first top at one lane showed why the band did not
route. The placer had put the transform engine east of the S SRAMs, in the
largest free area, so every wire between the engine and its 2P SRAMs ran
under ``u_smem0`` and ``u_smem1``, where the broadcast and status wires of
four links already pass.

The band now holds, from west to east, the register port, TAP and BIST
control, the two 2P pairs 80 um apart, an 860 um area for the transform and
power logic, the S SRAMs and the keep-out. Placement at the top is
routability-driven, and the area growth factor of the top is the measured
1.12 instead of 1.175. The router's check on the power grid found 357
TopVia1 markers where a TopMetal1 strap straddled an SRAM's side edge and
took both the rail vias and the SRAM strap vias on different grids. Removing
the rows in the SRAM side halos, and next to the keep-out, cleared them.

==========================================  ==========  ==========  =========  ==================
run                                         band, um    overflow    DRC        setup / hold, ns
==========================================  ==========  ==========  =========  ==================
starting layout                             443.9       27,489                 placed -2.04
logic between the SRAM groups               443.9       1,279                  placed -1.22
pair gap 80 um, routability (older RTL)     443.9       703         0          ECO +0.109 / +0.306
transform band 120 um (older RTL)           413.9       2,631       0          ECO +0.015 / +0.233
current RTL, band from the area (aca6611)   430.7       210         0          ECO -0.584 / +0.254
==========================================  ==========  ==========  =========  ==================

Global route still leaves 210 tracks of overflow, which detailed routing
clears with no violation. A band tall enough for no overflow pulls the
top's utilization below the final window, so the band is the one that 62%
sets: 61.9% over the counted core, and 76.9% in the band itself with the
keep-out left out.

Setup misses by 0.584 ns after the ECO, on transform paths to the S SRAM
write data and the multiplier products, and the figure moves by several
tenths from run to run.

Sign-off's IR check on that layout passed at 0.10% (46.7 mW), but it leaves
the partitions' power out. An own estimate with the six taps a rail, at an
activity of 0.2, gave 0.54% for the top's cells alone and 0.85% with 60 mW
drawn at the centre of each partition, over the top's 0.6% share, because
the only vertical metal over a partition is its own TopMetal1.
