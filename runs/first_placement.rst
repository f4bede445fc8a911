=====================================
Run: first placement of both levels
=====================================

The first layout of both levels, at LANES = 3 from the synthesized netlists
(44,709 cells in the partition, 42,934 in the top's own logic), went through
the floorplan, the power grid, the scan swap and stitch, and timing-driven
placement. The top used an abstract and a timing view made from the placed
partition.

==========  ======================  =========  ==========  =============
level       die, um                 placed     WNS, ns     TNS, ns
                                    util.
==========  ======================  =========  ==========  =============
rxlink      1,100.16 x 2,339.82     58.6%      -0.135      -1.99
tormentil   4,625.28 x 2,933.28     59.2%      -2.040      -316.0
==========  ======================  =========  ==========  =============

The partition's worst paths ran from the transform's multiplier products and
into the weight write data. Fencing the 64 capture flops of each SRAM into a
20 um strip beside its pins took the partition from -0.28 to -0.135 ns.

At the top the transform engine spanned about 1 mm between the 2P pairs and
the S SRAMs, and one flop drove the valid bit of all three lanes. The
floorplan cannot absorb that, so the RTL is where the fix lies. The early
sign-off found ``port_hold`` on 15 ``scan_out`` ports, now driven by stitched
top flops.

The placed netlists also served the first netlist checks. The partition's
16 chains shifted exactly their traced length of 363 or 364 flops. At the
top, chain 13 came out one cycle early, because the falling-edge flop of the
TAP's ``tdo`` followed a rising-edge flop of the same clock. The stitch now
puts falling-edge flops at the head of their clock's run. No run of the top's
scan shift has been made since.
