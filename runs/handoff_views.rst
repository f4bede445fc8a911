===================================
Run: hand-off views and their check
===================================

``make views`` and ``make views-check`` (``THREADS=4``) ran on the ECO
layouts of both levels built from commit 82f8b83 (RTL frozen at 28388f8),
with the scripts of commit 94b008f. The views of both levels took under
two minutes, and the check 166 seconds.

The first ``make views`` on that build folder failed after every view had
been written::

    handoff: FAIL, [Errno 21] Is a directory: 'build/handoff/tormentil'

The folder held the older hand-off layout, one folder a level, and the
collecting script removed only files before copying. It now empties the
folder of both, and the second run listed 26 files in ``MANIFEST``.

Lines from the check::

    views_check: lef rxlink: 212 ports of flow/pins/rxlink.pins in 4 groups checked for edge, layer, order and stretch
    views_check: lef tormentil: keep-out 4202.56 2428.68 4402.56 2628.68 in the layout
    views_check: sdc: tormentil shift PASS, build/handoff/tormentil_shift.sdc gives the same 8 worst slacks
    views_check: liberty tormentil slow: largest difference by port group: ref*_tdata 0.0230, out*_tdata 0.0102, rx*_tready 0.0094, out*_tvalid 0.0093
    views_check: liberty tormentil slow: 2107 figures compared at 0.174 ns slew and 20 fF, 0 apart by more than 0.05 ns
    views_check: integration_tables: PASS
    views_check: PASS

=========================================  ==========  ==========  ==========
largest difference, view against flat      slow        typical     fast
=========================================  ==========  ==========  ==========
``rxlink``, 837 figures                    3.5 ps      2.5 ps      2.5 ps
``tormentil``, 2,107 figures               23.0 ps     23.0 ps     23.0 ps
``tormentil`` without ``ref0_tdata``       10.2 ps     4.3 ps      3.4 ps
=========================================  ==========  ==========  ==========

Every figure agrees within the 50 ps allowed. The top's largest difference
is the setup of ``ref0_tdata[2]``, where the view asks 23.0 ps less than
flat timing. It is the same at all three corners, and the three SPEF files
carry the same wires, so it lies in a wire. The pin's net carries 0.304 pF
from the north edge to an ``sg13g2_buf_1`` in the band, and the view gives
0.309 pF as the pin's capacitance, so the difference is most likely that
wire's resistive delay, which the view leaves out. This was read from the
SPEF and the view, not proved by a timing run. The view errs on the unsafe
side, so the integration notes ask for that margin on the reference inputs
and give each port group's pin load.

``tests/cases/views_bad/run.sh`` then ran its nine cases on the same views,
and each failed with its own line. Not checked in this run: the views'
corner parasitics against sign-off's, because the views use one RC model at
every corner, and the GDS, which no view check reads beyond its manifest
entry.
