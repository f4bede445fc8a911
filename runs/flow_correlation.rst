=====================================================
Runs: flow timing against sign-off timing
=====================================================

The flow's extraction read the top's setup about 0.8 ns worse than sign-off
on the earlier RTL, and the ECO stage repaired setup with 0.2 ns of margin to
make up for it. This record compares the two on the same layouts, finds the
causes and gives the correlation after the fix.

Layouts and method
==================

Layouts: the ECO layouts of ``make ci`` at commit 9d36b76 (THREADS = 4), and
the whole sign-off of those layouts (``signoff run`` without ``--record``,
runs of the partition and of the top on the block schedule, this folder).
Sign-off's own slack for every endpoint comes from its ``sta.tsv`` files
(``timing/func/slow_1p08V_125C`` for setup, ``timing/func/fast_1p32V_m40C``
for hold). The flow's slack comes from a router session that reads the same
ECO database as the flow's stages do, in ``func``, at both corners in one
session. Each variant changes one thing: the cells' Liberty (the kit's
``libs.ref`` copy, revision 0.1.4, or the flow platform's, revision 0.1.3,
which sign-off reads) and the parasitics (the flow's own SPEF as the ECO
stage wrote it, sign-off's SPEF files, or the corrected extraction below).
The table gives flow minus sign-off over sign-off's 200 worst endpoints of
each kind: the mean, the standard deviation and the range, in ns.

Causes
======

1. **Cell library.** The flow read the kit's copy of the cells' Liberty,
   revision 0.1.4; sign-off reads the flow platform's, revision 0.1.3. Its
   slow tables differ enough that, on the same wires, the partition's worst
   paths read up to 0.54 ns apart (row 2 against row 4).
2. **Via resistance.** The platform's wire settings (``setRC.tcl``, sourced
   by every stage for its estimates) write cut resistances of a tenth of the
   technology LEF's into the database, and the router's extraction reads
   them: total net resistance in the flow's SPEF was 0.19 of sign-off's
   (median 0.16, 38,718 nets of the partition). Sign-off sets the LEF's cut
   resistances before it extracts.
3. **Corner factors.** Sign-off writes its slow SPEF with a capacitance unit
   of 1.12 and its fast one with 0.88 (its 'max RC' and 'min RC' corners);
   the flow read one SPEF at 1.0 at both corners.
4. **Extractor.** The router's own extraction reads 3.25% more capacitance
   than sign-off's extraction of the same DEF with the same rules (mean
   1.0325, median 1.0268 over 17,616 nets of the partition; the router's
   older extraction versions read 1.5% more). Its resistance agrees within
   0.5% once the cut resistances are set.

Causes 1 to 3 partly cancelled: the light wires made the clock trees fast,
while the slower library made the data paths slow, so the mean came out
near zero with a spread of 90 to 140 ps. On the partition's worst path
(``u_wunit.wmem0_wdata[55]``), sign-off reads the launch clock at 2.109 ns,
the data path at 7.116 ns and the capture clock at 9.900 ns; the old flow
read 1.964, 7.118 and 9.670 (clock 0.15 to 0.23 ns short, data path equal);
the corrected flow reads 2.096, 7.158 and 9.812.

Fix
===

- Every stage reads the flow platform's cell Liberty, as sign-off does
  (``flow/setup.tcl``, and ``flow/views.tcl`` for the hand-off views; the
  scripts of flat timing, port timing and mode constraints likewise). The
  single-port SRAM keeps the kit's Liberty, since the platform's copy gives
  a pin's capacitance limit in farads.
- ``flow/extract.tcl`` puts the technology LEF's seven cut resistances back
  before each extraction (read from the LEF, the stage fails if one is
  missing), extracts, and reads the result at each corner with sign-off's
  factor over the extractor's excess: 1.085 slow, 0.969 typical, 0.852
  fast (``extraction_c_factor``). The finishing stage, the ECO stage (at
  its start and its end) and the views use it.
- The ECO's setup margin then covers its own rerouting, not a correlation
  error (``eco_setup_margin``, see the routing settings).

Results
=======

Setup, slow corner, 200 worst endpoints of sign-off:

=========  ========================  ===============  ======  ======  ======  ======
level      Liberty                   parasitics       mean    spread  min     max
=========  ========================  ===============  ======  ======  ======  ======
rxlink     kit 0.1.4 (flow before)   flow's SPEF      -0.019  0.091   -0.302  +0.200
rxlink     kit 0.1.4                 corrected        -0.254  0.129   -0.454  -0.015
rxlink     platform 0.1.3            flow's SPEF      +0.168  0.110   +0.034  +0.541
rxlink     platform 0.1.3            factor 1.12      -0.069  0.040   -0.139  -0.002
rxlink     platform 0.1.3 (fix)      corrected        -0.008  0.037   -0.083  +0.088
rxlink     platform 0.1.3            sign-off's SPEF  -0.003  0.006   -0.025  +0.000
tormentil  kit 0.1.4 (flow before)   flow's SPEF      +0.009  0.139   -0.207  +0.667
tormentil  kit 0.1.4                 corrected        -0.127  0.155   -0.425  +0.002
tormentil  platform 0.1.3            flow's SPEF      +0.098  0.155   -0.002  +0.733
tormentil  platform 0.1.3            factor 1.12      -0.035  0.049   -0.139  +0.019
tormentil  platform 0.1.3 (fix)      corrected        -0.002  0.036   -0.081  +0.169
tormentil  platform 0.1.3            sign-off's SPEF  -0.003  0.003   -0.015  +0.001
=========  ========================  ===============  ======  ======  ======  ======

"factor 1.12" is the corrected extraction with sign-off's factors as they
stand (1.12 and 0.88), before the extractor's excess is taken out;
"corrected" uses 1.085 and 0.852. With sign-off's own SPEF the flow's
session agrees with sign-off within 3 ps on average, so the timer, the
constraints and the session are not a cause for setup.

Hold, fast corner, 200 worst endpoints of sign-off: the flow before read
+0.002 (spread 0.020) in the partition and -0.001 (0.008) at the top; the
fix reads +0.006 (0.024) and +0.001 (0.005). In the partition a few input
port paths (``u_rx_slice``, ``bc_addr_q``, ``bc_data_q``) read up to
0.119 ns better in the flow with any parasitics, sign-off's included, so
the cause lies in the session, which holds both corners where sign-off
times one; the port budgets count from the mean clock arrival at each
corner, and the likeliest reading is that this arrival mixes the corners,
but that was not traced. The hold margin of 0.15 ns stays for that
reason.

The check
=========

``make correlation`` (run by ``make signoff`` after the sign-off runs)
writes the flow's slack of every endpoint of each level's ECO layout
(``scripts/correlation.tcl``, through the layout stages' own setup and
extraction) and sets it against the sign-off run of the same build
(``scripts/correlation.py``). It fails when the mean or the spread of the
setup difference over sign-off's 200 worst endpoints is over 0.05 ns. On
the figures above it refuses the flow as it was (spread 0.091 and 0.139)
and passes the fix (0.037 and 0.036); ``tests/cases/correlation_bad``
refuses made-up slacks off in their mean or their spread. The figures on
the final layouts stand in the record of the whole sign-off.
