===========================================
Runs: global routing overflow of the top
===========================================

Global routing of the top ended with overflow (874 tracks on the earlier
outline, 456 and 167 on the block schedule's) although detailed routing
always ended clean. This record finds where, why, and what removed it.
Overflow is the router's count of tracks over the capacity that remains
after each layer's adjustment (the share kept back for detailed routing);
the router notes that every such edge still had free tracks.

Where
=====

On the block schedule's outline (ECO layouts of commit 9d36b76 and the
layouts of the closure branch), the congestion reports place all of it in
the band: 263 of 376 tracks on Metal4, the rest on Metal2 and Metal3, in
vertical edges between x = 800 and 2,400 um and y = 2,300 and 2,700 um. The
tightest gcells sit in the channel between the facing transform SRAM pair
``u_tmem2``/``u_tmem3`` (pin edges at y = 2,382 and 2,532 um) and at its
east mouth by the transform engine (x = 1,540 to 1,660 um). The last
edges left over, when only a little was kept back, were columns with a
vertical capacity of 3 tracks: the gcells under the supply straps, whose
via stacks from Metal1 to TopMetal1 stand in every row.

Why
===

The band's vertical tracks are taken by the straps' via stacks and by the
SRAM pins' escapes, and the adjustments (30% on Metal2 and Metal3, 10% on
Metal4, Metal5 and TopMetal1) kept back a share of what was left. The
demand fits the real tracks (detailed routing ended clean every time), but
not the adjusted ones.

Runs
====

Each run is the top's floorplan to routing stage with the partition views
of the same build, THREADS = 2, one change at a time (scratch copies of the
closure branch; the first pass is the global route, the second the update
after the repairs on global routes).

=========================================================  ===========  ===========
change                                                     first pass   second pass
=========================================================  ===========  ===========
none (adjustments 0.30, 0.30, 0.10, 0.10, 0.10)            376 to 478   379 to 476
more rounds of rip-up (``-congestion_iterations 100``)     376          not run
placement density 0.65 / 0.60 (from 0.72), adjustments     67 / 52      137 / 70
0.25, 0.25, 0, 0.10, 0.10
pin-side macro halo 14 / 20 / 28 um (from 8), the same     67 / 31 /    101 / 47 /
adjustments                                                24           32
pin-side halo 14 um alone                                  399          381
halo 28 um, adjustments 0.15, 0.15, 0, 0, 0                14           14
halo 28 um, no adjustment                                  0            0
no adjustment (halo 8 um, density 0.72)                    0            0
=========================================================  ===========  ===========

Placement density and the halo move the hot spots but leave the band's
edges short as long as capacity is kept back on its layers. With nothing
kept back the router ends with no overflow in both passes, and detailed
routing of the top took 24 s and ended with no violation.

Fix and check
=============

- The top keeps no routing capacity back (``route_adjustments`` in the
  routing settings); placement density and halos are unchanged.
- The partition keeps back 30% on Metal2 and Metal3 and 5% on Metal5, in
  place of 65%, 50% and 15% on Metal2 to Metal5. Its overflow fell from
  3,131 tracks to 151 (first pass) and 156 (second), at the west strip
  beside the weight SRAMs; detailed routing took 14 s and ended clean. On
  the closure layouts, with a diode beside each input pin, it reads 82 and
  100 (``make signoff`` at commits be23fac and 42367a2).
  This remainder is accepted in the partition's settings
  (``route_overflow accepted``) and printed by the check below; it is
  listed as open in the README.
- ``scripts/check_route_overflow.py`` reads the routing stage's log after
  every run of that stage (the make rule of the stage), and fails it on
  any overflow in either pass at a level whose settings say
  ``route_overflow none`` (the top), or on a log with no congestion table.
  On the log of the top's routing stage with the earlier adjustments it
  failed ("global route overflow 478 tracks at its end, 476 after the
  update behind repair; the level's settings allow none"), and
  ``tests/cases/route_overflow`` feeds it made-up logs that it must pass or
  refuse. The router itself does not stop on this overflow, even without
  ``-allow_congestion``, since every edge still has free tracks.
