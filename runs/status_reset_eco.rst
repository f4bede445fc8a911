==========================================================
Run: status reset mend and scan_en timing, release 1.3 ECO
==========================================================

Two faults reached release 1.2. The TAP's copy of DONE (``u_done_sync``)
was cleared by ``trst_n`` alone, while the status word in the ``clk``
domain clears at once on ``rst_n``. For two ``tck`` edges after ``rst_n``
asserted, a capture of MBIST_STATUS joined the cleared bits with the stale
DONE and read 0x00000001. And every sign-off mode held ``scan_en``
constant, so no run timed a path from it, and the top's timing view had no
setup or hold on it.

Status capture against rst_n
============================

The mend (``eco/status_reset/rtl.patch``) clears the synchronizer with the
core reset as well, through an AND with the TAP reset. The synchronizer's
input is 0 from the reset until a new test ends, so the clear's release,
which comes from the ``clk`` domain, cannot change its state. The other
crossings between ``clk`` and ``tck`` were read for the same hazard:
START is a level into a two-flop synchronizer that ``trst_n`` can only
clear, and a cleared START makes no rising edge, so either side sees a
whole value. No other word crosses between the two clocks.

The testbench's resets run ends with nine status captures after a passing
memory BIST, with ``rst_n`` alone asserted 381, 281, 181, 101, 99, 81 and
5 ns before the capture edge (80 ns each), 81 ns before it for 200 ns, and
50 ns after it. On release 1.2's RTL and on the mended RTL, seed 3:

.. code-block:: text

   release 1.2   rst_n for 80 ns from 181 ns before the capture edge: MBIST_STATUS 0x00000001, neither, with no SRAM named
   release 1.2   BENCH FAIL 6 errors, first: rst_n 181 ns before the capture edge: MBIST_STATUS captured 0x00000001, expected 0x00000003 or 0x00000000
   mended        9 status captures against rst_n: 1 read the word from before it, 8 the word from after it
   mended        BENCH PASS

A run of its own would have made thirteen bench runs, one more than the
sign-off command allows, so the cases close the resets run. The RTL is
simulated without delays, so the window of well under a nanosecond in
which ``rst_n`` reaches the status flops and the synchronizer at different
times is not tested. Fail bits are never set in these cases, because every
SRAM model is good.

scan_en in capture
==================

Both levels' capture modes now leave ``scan_en`` free. A first flat timing
of release 1.2's layouts with ``scan_en`` on ``clk`` alone found one miss,
the falling-edge TDO flop, and no hold check on the 135 scan enables of
``reg_clk`` and ``tck``, because capture has no hold check across clocks:

.. code-block:: text

   flat: capture  slow  setup from scan_en   -3.466 over 30011 endpoints, scan enables reached 30011 of 30011, worst to u_tap.tdo$_DFF_NP0_/SCE
   flat: capture  slow  135 scan enables have no hold path from scan_en, such as u_regif.port_addr[0]$_DFFE_PP_/SCE

The budget counts from the mean clock arrival at the registers, 3.16 ns
for ``clk`` and about 0.5 ns for ``tck``, so that miss stood at -0.3 ns
even with no wire at all. ``scan_en`` now has the 40% share on each clock,
and each scan enable is timed from its own clock's copy. Those of the
other clocks keep a crossing's bound of one test period; with a full false
path, which a first try used, the sign-off's constrained check found no
bound on them. The TDO flop then still missed by 0.82 ns at the slow
corner (sign-off and flat timing alike), because the top's tree, which the
layout's hold repair lengthened with a dozen buffers, reached it in
3.2 ns. The same tree takes up to 15.5 ns to the links, so the partition's
derived share on ``scan_en`` is now 80% (it was 50%, from an assumed tree
of 4 ns).

The ECO
=======

Three attempts, each from release 1.2's layouts rebuilt from committed
files:

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - try
     - change
     - result
   * - 1
     - cones copied from a synthesis of the mended sources, the AND gate
       and the TDO buffer added in the cone stage
     - the cone copy changed (311 gates against 315), the repair stage
       ended at +0.031 ns, and the eco stage left -0.30 ns and walled-in
       pins after four tries
   * - 2
     - cones copied from release 1.2's synthesis, the two cells still
       added in the cone stage, among the register file's new gates
     - the eco stage left walled-in pins after four tries
   * - 3
     - cones copied from release 1.2's synthesis, every stage as in
       release 1.2, and the two cells added at the end of the eco stage,
       placed alone, their seven nets routed around the held wires
     - 0 routing rule violations, the stage's slack as release 1.2's
       (+0.096 ns setup, +0.137 ns hold at the fast corner)

.. code-block:: text

   mend: DONE synchronizer cleared by net10386 and net8046, 295 core reset nets, the nearest load 15 um away
   mend: TDO scan enable moved from net6829 to a buffer on net5580
   mend: 7 nets with changed connections taken up
   eco: status reset mend, 7 nets routed around the held wires, 0 routing rule violations, 0 antenna violations
   eco: status reset mend, slow corner, worst setup slack 0.095, worst hold slack 0.317

On that layout the sign-off command's equivalence against a synthesis of
the mended sources left 22 registers of a transform multiplier
(``u_xform.g_lane[0].u_cmul.product_sum``) undecided, also with its
patience raised six times. That synthesis had restructured the
multiplier. Sign-off now holds the layout to release 1.2's synthesis with
the mend written into it (``scripts/mend_netlist.py``), as the eco stage
writes it into the layout, and the routed equivalence proves the layout
equal to the mended sources.
