=================================
Run: top placement at one lane
=================================

With LANES = 1 the top's own logic synthesized to 33,388 cells and placed at
-2.038 ns (TNS -307 ns) on a die of 4,625.28 x 2,740.50 um. The detailed
placer reported 90.8% utilization of the rows it could use, so the band is
full. Every one of the worst paths is in the power unit::

    -2.038  u_pwr.b2_word[3]  -> u_pwr.b3_diff[29]
    -2.012  u_pwr.in_data[9]  -> u_pwr.square[30]
    -1.938  u_pwr.sq_first    -> u_pwr.sums[31]
    -1.853  u_pwr.sq_first    -> u_pwr.acc[33]

A 16 x 16 squarer, the sum of the four references and the compare and add of
the power update each share a cycle with a wide add. The fix is more
pipeline stages in the power unit, since the power update has several
hundred cycles to spare before the normalized pass.

Fix and result
==============

The power unit now squares, sums and updates P in separate stages and one
bin at a time behind a queue, the reciprocal uses a non-restoring divider
with a prefix adder, and the broadcast registers its start conditions and
settings ahead of the S SRAM read (commit 4f17089). The normalized pass
keeps its six-cycle latency to the links, and the bench still matches the
model on every sample. Synthesized cells grew from 33,536 to 36,072.

Each step was placed again from a copy of the tree. A small netlist change
moved the placed result by about 1 ns, so the table gives the top's worst
slack and, apart, the worst slack of the power, broadcast, sequencer,
reference input and store units.

=====================================  ==================  ==================
run                                    top WNS / TNS, ns   those units, ns
=====================================  ==================  ==================
baseline                               -2.038 / -307.0     -2.038
squarer and P update split             -1.789 / -395.8     -1.789
P update one bin a time                -1.333 / -179.5     -1.333
power grant apart from fixed reads     -1.584 / -155.8     -0.489
final RTL, floorplan of that time      -1.260 / -15.7      -0.597
=====================================  ==================  ==================

The transform engine then limited the top (-1.26 ns), followed by the S
SRAM inputs behind ``smem_port``, whose phase select drives about 140 mux
selects per SRAM and was built as a long buffer chain, and the reference
ports' register slices (4.0 ns input budget plus wire). Most of what still
fails is wire between cells spread across the band. The top's placed slack
stays a listed miss.
