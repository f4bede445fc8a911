=============================================
Run: partition placement, store data wires
=============================================

With LANES = 1 the partition synthesized to 33,528 cells and placed at
-0.665 ns. The worst paths ran from a bank's read capture flop to the weight
unit's store write data::

    Startpoint: u_tmem2.rd_data[15]$_DFF_P_
    Endpoint: u_wunit.fixed_wr_data[11]$_DFFE_PP_
      0.896    1.675 v rebuffer1516/Y (sg13g2_inv_2)
      1.171    7.033 ^ _34032_/Y (sg13g2_a21oi_1)
              -0.665   slack (VIOLATED)

and, at -0.399 ns, from the held weights through the 32-bit saturating add to
the same register. Half of each path was wire. The store sits around the
transform engine in the south of the partition and the weight unit beside
the weight SRAMs in the north, so the sum's add and the crossing shared one
cycle.

The weight unit now reads the old sums one cycle earlier and holds them in a
register before the add, and holds the upper halves of the updated weights
for a cycle before their store write (at 24 cycles after the beat instead of
23). The schedule of announced store cycles moved with them, and the bench
passed unchanged.

=========  ==========  ==========
commit     WNS, ns     TNS, ns
=========  ==========  ==========
f29a683    -0.665      -21.9
35c6ca1    +0.224      0
=========  ==========  ==========
