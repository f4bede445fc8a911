=======================================
Run: flat timing with shift hold mended
=======================================

Flat timing reads the top's and the partition's netlists from the views of
their ECO layouts, links the four copies of the partition into the top, and
annotates each copy with the partition's parasitics (``read_spef -path``).
The layouts of both levels came from commit a848839, and the script from
commit 2cd50a5. You run it with::

   make BUILD=build THREADS=3 flat-timing

It took 65 s, eight sessions three at a time.

Cause
=====

The last flat run failed shift hold by 2.624 ns on functional paths from
``reg_clk`` and ``tck`` flops into the D pins of ``clk`` flops, where the core
tree is about 3 ns deeper. The constraints did reach the timer: in shift
every one of the 29,448 scan flops had SCE held at 1 by case analysis. The
cell library, though, gives the setup and hold checks on D of
``sg13g2_sdfrbpq_1`` no ``when`` condition. Only the clock-to-Q arcs are
conditioned on SCE. Case analysis therefore cannot remove the D checks,
although a flop with SCE at 1 loads SCD alone (next state
``SCE & SCD | !SCE & D``). The script also loaded both corners in one
session, which sign-off never does.

Fix
===

Each mode and corner now gets a session of its own, with only that corner's
Liberty, ``SIGNOFF_MODE`` set as sign-off sets it and the clocks propagated.
After the constraints are read, the script asks the timer for the value of
every scan flop's SCE. Where it is held at 1, the flop's D pin gets a false
path, and nothing else changes. The checks on SCD, SCE and the reset stay,
as do those of lockup latches and of any flop whose enable the mode does not
hold. The count of flops on each side is printed for every session::

   flat: shift    slow  scan flops 29448, D deselected on 29448, scan enable not held at 1 on 0
   flat: func     slow  scan flops 29448, D deselected on 0, scan enable not held at 1 on 29448

Shift hold between the partitions is still reported by itself, from each
partition's lockup latches through its ``scan_out`` pins to the next hop::

   flat: shift    slow  hold u_link3/scan_out to next hop   20.063 over 16 paths, worst to u_bcast.u_recip.div_den[224]$_DFF_P_/SCD

Results
=======

Slack in ns, worst of each kind. The "before" column is the same eight
sessions without the D rule.

=========================  ==========  ==========  ==========  ==========
check                      before      slow        fast        verdict
=========================  ==========  ==========  ==========  ==========
setup, func and bist       -0.147      -0.147      +2.294      fail
setup, shift and capture   +2.149      +2.149      +2.527      pass
hold, func, bist, capture  +0.159      +0.159      +0.029      pass
hold, shift                -2.480      +0.159      +0.029      pass
shift hold, scan_out hops  +20.063     +20.063     +19.987     pass
=========================  ==========  ==========  ==========  ==========

The "before" figures are at the slow corner. Without the D rule, shift hold
at the fast corner was -1.150 ns (TNS -68.9 ns). The chain crossings from
``reg_clk`` and ``tck`` flops into ``clk`` lockup latches keep +0.28 ns to
+0.45 ns of hold at the slow corner in both readings.

The script still fails, on the top's own setup in ``func`` and ``bist`` at
the slow corner: -0.147 ns from ``u_xform.read_bank[2][1]`` to
``u_xform.u_bfly.diff_even_im[16]``, with five endpoints below zero.

Bad inputs
==========

``tests/flat_timing/run_bad.sh`` must see the script fail three times, and
it did (67 s):

- the partition's fast parasitics missing, caught before any session,
- the partition's parasitics cut off halfway, where every session stops,
- ``u_regif.u_req_sync.meta`` with SCE tied low, where shift hold returns
  to -2.480 ns on that flop alone.

Sign-off on the same layouts
============================

The sign-off timing check on the same top layout, with the constraints as
committed, fails the same paths. The constraints have had no shift exception
since commit 2dc8633::

   signoff run signoff/tormentil.toml -D build=build --only slack --out build/signoff_slack -j 2

   fail hold/shift/slow_1p08V_125C: -2.6184 ns (at least 0), u_regif.port_req$_DFFE_PP0P_/Q
        to u_regif.u_req_sync.meta$_DFF_PP0_/D; 77 of 14419 endpoints miss
   fail hold/shift/typ_1p20V_25C: -1.6749 ns
   fail hold/shift/fast_1p32V_m40C: -1.145 ns
   fail setup/func/slow_1p08V_125C: -0.061925 ns, u_xform.read_bank[2][1]$_DFF_PP0_/Q
        to u_xform.u_bfly.diff_even_im[16]$_DFF_P_/D

That run took 5.5 minutes. It ended OPEN, not FAIL, because the pending row
``tormentil:slack`` covers the whole check while naming only the setup miss.
The exception dropped in commit 2dc8633 had cut the hold of every ``*/D``
pin between two clocks. That pattern also matches the D pins of the top's
lockup latches, which are real shift paths. An exception that follows the
scan enable, like the D rule here, is still needed in the shift mode of the
constraints. Flat timing does not replace that check.

Not checked
===========

The typical corner is not timed flat. The views give every corner the same
extracted wires, so the fast corner is not timed with minimum RC as in
sign-off. Recovery and removal are part of the setup and hold figures,
but pulse width is not checked flat.
