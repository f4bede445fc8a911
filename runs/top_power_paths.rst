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
