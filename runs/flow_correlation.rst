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

Second table: the extraction engine
===================================

The whole sign-off of commit 42367a2 (its own record) ended with the top's
setup difference at a mean of -0.004 ns and a spread of 0.053 ns, over the
check's bound of 0.05 (the partition: -0.015 and 0.043). With sign-off's
own SPEF read into the same flow session, the top's spread is 0.013 ns, so
the cause lies in the extraction. Per net, on the top's layout of that run,
the router's default engine set against sign-off's extraction (both at a
capacitance unit of 1) reads:

==========================  ========  ========  ========  ========  ========  =========  ===========
engine, context depth       < 5 fF    5-10 fF   10-20 fF  20-50 fF  > 50 fF   clock      residual
                                                                              leaf nets  per net
==========================  ========  ========  ========  ========  ========  =========  ===========
default, default            1.169     1.060     1.048     1.028     1.019     1.109      1.03 fF
e6c046fa, default           1.127     1.033     1.026     1.017     1.017     1.030      0.74 fF
e6c046fa, 1 layer           1.110     1.017     1.011     1.002     1.004     1.009      0.72 fF
==========================  ========  ========  ========  ========  ========  =========  ===========

The columns are the mean ratio of the router's net capacitance to
sign-off's, by sign-off's net capacitance, and the standard deviation of
the difference after the total is scaled to match. The default engine
reads the clock tree's 1,191 leaf nets 11% over, against 5% for signal
nets of their size, so every clock path came out long by a share that
varies with its branch: on the top's worst path through
``u_smem1.rdata[38]``, the launch clock read 3.580 ns against sign-off's
3.532. The resistance of each net agrees within 0.5% on every engine.
The router's engines ``164eeb49`` and ``79f63564`` read exactly as
``e6c046fa``, and ``f48ff27f`` as the default; the options ``-max_res``,
``-coupling_threshold`` and ``-cc_model`` and a process corner changed
nothing.

Setup on the same layouts, slow corner, 200 worst endpoints of sign-off,
each variant in a session with the slow corner alone and its capacitance
factor over the engine's total excess:

=========  ========================================  ======  ======  ======  ======
level      extraction                                mean    spread  min     max
=========  ========================================  ======  ======  ======  ======
rxlink     default engine, factor 1.085              -0.015  0.043   -0.075  +0.143
rxlink     e6c046fa, factor 1.098                    -0.013  0.024   -0.061  +0.069
rxlink     e6c046fa, depth 1, factor 1.112           -0.012  0.021   -0.056  +0.063
rxlink     sign-off's SPEF                           -0.002  0.005   -0.026  +0.001
tormentil  default engine, factor 1.082              +0.002  0.054   -0.112  +0.160
tormentil  e6c046fa, factor 1.098                    -0.011  0.038   -0.088  +0.131
tormentil  e6c046fa, depth 1, factor 1.112           -0.009  0.037   -0.079  +0.142
tormentil  sign-off's SPEF                           -0.002  0.013   -0.030  +0.075
=========  ========================================  ======  ======  ======  ======

The engine ``e6c046fa`` at a context depth of one layer reads 1.0114
times sign-off's capacitance in total at the top and 1.0023 in the
partition; the flow now takes 1.007 for both, so its factors are 1.112
slow, 0.993 typical and 0.874 fast (the router file ``tools/extraction.tcl``
selects the engine, the routing settings give the depth and the factors).
``make correlation``'s own scripts with that flow (commit 4fc3df6), run
on the layouts and sign-off runs of 42367a2, read setup at a mean of
-0.012 ns and a spread of 0.021 ns in the partition and -0.009 and 0.037
at the top, both within the bound; hold reads +0.000 with a spread of
0.000 and 0.001 ns. The largest remaining differences at the top are the
transform's multiplier (flow up to 0.07 ns pessimistic) and its
butterfly, the S SRAM BIST pins and the links' ``out_tready`` (flow up to
0.15 ns optimistic); with sign-off's SPEF they shrink to under 0.01 ns
except ``out_tready`` (0.075 ns), so they too lie in the extraction, in
part in the clock tree's nets with their non-default rule, which the
engine reads with a spread of 8% per net.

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
refuses made-up slacks off in their mean or their spread.

On the final layouts, in the whole sign-off of commit 42b63fd (its third
run in the closure record), the check passed at both levels:

=========  =====================  ======  ======  ======  ======
level      slack                  mean    spread  min     max
=========  =====================  ======  ======  ======  ======
rxlink     setup, slow, ``func``  -0.012  0.021   -0.055  +0.064
rxlink     hold, fast, ``func``   +0.000  0.000   -0.001  +0.002
tormentil  setup, slow, ``func``  -0.003  0.032   -0.085  +0.109
tormentil  hold, fast, ``func``   +0.000  0.001   -0.015  +0.002
=========  =====================  ======  ======  ======  ======

Flow minus sign-off, ns, over sign-off's 200 worst endpoints; the flow read
the worst setup at +0.416 ns in the partition (sign-off +0.353) and +0.152
ns at the top (sign-off +0.107).

Hold over every endpoint. The check's own reader (``scripts/correlation.py``
with ``--worst`` above the endpoint count, and the same reader functions
listing the largest differences) on the same build: in the partition the
flow's hold slack at the fast corner lies from -0.073 to +0.008 ns of
sign-off's over all 12,652 hold endpoints (mean -0.001, spread 0.006), and
the input port paths that read up to 0.119 ns better in the flow before
(``u_rx_slice``, ``bc_addr_q``, ``bc_data_q``) are now within 8 ps; at the
top it lies from -0.061 to +0.041 ns over 14,249 endpoints (mean -0.001,
spread 0.009), the most optimistic being ``u_bank2.cfg_mu[2]`` at 1.166 ns
of slack. Which of the flow's changes removed the 0.119 ns reading was not
traced; the hold margin of 0.15 ns stays. Over every setup endpoint the
partition reads from -0.157 to +0.086 ns (mean +0.002, spread 0.018). At
the top 127 of 14,256 setup endpoints differ by more than 0.2 ns, all in
``u_regif`` (96) and ``u_tap`` (31), up to 86.9 ns on ``u_tap.dr_shift``:
there sign-off's worst path is the clock crossing from ``clk`` under its
8 ns ``set_max_delay`` (7.0 ns of slack, from ``u_mbist_ctl.status``),
while the flow's slack at the same pin is that of the ``tck`` path (93.9
ns). The crossing's delay was not read from the flow's session; these
endpoints have 7 ns of slack or more in sign-off and lie far outside the
check's 200 worst.
