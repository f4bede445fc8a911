===========================================
Run: routed netlists proved against the RTL
===========================================

The last netlist of the flow is the one that the views write from each
level's ECO layout. ``make equiv-routed`` proves it equal to the RTL at
both levels, with the partitions kept as boxes at the top, and CI runs it
after the ECO stage. The layouts came from commit a848839 and the check
from commit 2cd50a5::

   make BUILD=build THREADS=3 equiv-routed

The RTL has no scan chains and ties ``scan_out`` low, while the routed
netlist stitches every flop into a chain. Each run therefore writes a
reference without ``scan_out``, copies the netlist with ``scan_out`` made
an inner wire, and holds ``scan_en`` at 0. The synthesis stages serve as
hints, as for the synthesized netlists.

Results
=======

==========  ==========  ==================  ======  ========
level       instances   boxes               time    verdict
==========  ==========  ==================  ======  ========
rxlink      40,072      6 SRAMs             16 s    equal
tormentil   45,329      6 SRAMs, 4 rxlink   38 s    equal
==========  ==========  ==================  ======  ========

Times are at three threads, and the whole target took 57 s. Its own
lines::

   equivalence: rxlink routed passed in 16 s
   equivalence: tormentil routed passed in 38 s

The proof lets off the cells that only load a net, which are the antenna
diodes (11 in the partition, 946 at the top).

Bad input
=========

``tests/equiv_routed/run_bad.sh`` turns the buffer on the partition's
``out_tvalid`` port into an inverter of the same size and must see the
proof find that port. It did, in 26 s::

   equiv_bad: out_tvalid now driven by sg13g2_inv_1 output8516
   equivalence: first difference at out_tvalid
   equivalence: rxlink routed differs from the RTL in 26 s
   equiv_bad: PASS

The test is part of ``make verify-bad``.

Not checked
===========

Scan shift itself is outside the proof, since ``scan_en`` is held at 0. The
scan shift simulation covers the chains. Glitches on clocks and resets are
not looked for, because the top has three clocks. The partitions are
compared at their pins at the top, so each partition's own proof covers
their contents. ``make equiv`` on the synthesized netlists was not run
again here. The run took the views' netlists, which ``make equiv-routed``
builds from the ECO layouts when they are out of date.
