========================
Run: block interval ECO
========================

Release 1.2 adds the register BLOCK_GAP at 0x02C and version 2 of the IDCODE
to the released top as an ECO. The released RTL, scripts and database stay
as they are: ``make`` rebuilds release 1.1's top to its ``eco`` stage, and
the ECO's own stages (``eco/eco.mk``) start from that database. The
partition keeps its released layout and views.

.. image:: ../doc/images/block_gap_routed.png
   :width: 480
   :alt: routed top level with the block interval ECO

The ECO layout of the whole sign-off of commit 71e80b3. The new cells lie in
the band's west end, between the register file and the free rows between
the SRAM halos east of ``u_tmem0`` and ``u_tmem1``.

What the patch changes
======================

``eco/block_gap/rtl.patch`` changes two files of a copy of ``rtl/``:

- ``regif.sv`` gains 35 flops: ``blocks_seen`` (the lowest bit of BLOCKS one
  cycle late, whose change marks a block start), ``gap_open``,
  ``gap_count[15:0]``, ``gap_max[15:0]`` and ``gap_passed``, and the read
  multiplexer gains 0x02C. ``gap_passed`` holds ``gap_count > gap_max``
  from cycle to cycle, so the update of ``gap_max`` needs no magnitude
  compare, and the count's carries are ANDs of the bits below each bit.
  ``scripts/prove_block_gap.sh`` proves that the flag equals the compare in
  every state reachable from a core reset (k-induction, depth 6) and fails
  on a copy whose flag update at a start leaves out the clear.
- ``tap.sv``: IDCODE 0x27AE1001.

Changed registers are the 35 new flops, ``u_regif.core_rdata[31:0]`` and
``u_tap.dr_shift[31:0]``, 99 in all. The patched top synthesizes to 37,545
cells and 6,423 registers, against 37,280 and 6,388 released.

The flow
========

======  ======================================================================
stage   what it does
======  ======================================================================
cone    reads the released and the new synthesized netlists, follows each
        changed register's D input back to flops, ports and macro pins, and
        copies those gates into the database under new names; moves the 64
        D inputs of existing registers to the new cones and removes the
        gates that no longer drive anything
place   takes the fill out, seeds the new flops in the free rows between
        the SRAM halos east of ``u_tmem0`` and ``u_tmem1``, the gates that
        feed only the read data or the TAP near the register file, the
        rest at the centroids of their connections, and legalizes the new
        cells alone with every released cell locked; gives the new flops
        clock buffers of their own and joins reset and scan enable to
        neighbouring registers' nets
scan    inserts each new flop between two ``clk`` flops of a chain near it,
        so that no lockup latch is added
route   routes the nets of new and changed cells incrementally, repairs the
        new logic on the global routes, fills and routes in detail
eco     the released ECO stage's extraction, margins and repairs, with every
        released cell and net kept as it is, then the limit buffers, fill
        and the routing and antenna checks
======  ======================================================================

Attempts
========

Each attempt is the whole ECO flow from the released database, timed on
extracted wires at the slow corner after the last repair.

==  =====================================================  =========  ========
#   change                                                 setup, ns  overflow
==  =====================================================  =========  ========
1   new cells at the centroids of their connections,       -1.105     81
    magnitude compare in ``gap_max``'s update
2   flag in place of the compare, every new cell seeded    -1.445     42
    in the channel between ``u_tmem1`` and ``u_tmem0``
3   count carries as ANDs, flops seeded between the        -0.072     96
    SRAM halos, read data and TAP gates near the register
    file
4   as 3, with the released nets open to repair's          -0.707     96
    buffers
==  =====================================================  =========  ========

In attempt 1 the counter's flops were legalized up to 946 um apart in the
band, and its ripple count and compare ran across that distance
(``gap_count[2]`` to ``gap_max[6]``, -1.028 ns at sign-off, 23 endpoints).
In attempt 2 the flops still found no gap wide enough in the channel and
spread over 800 um, and the count's increment, built as a ripple chain,
missed by 1.4 ns. Attempt 3 keeps the counter together in the free rows,
and its worst new path (``u_seq.blocks[0]`` to ``gap_max``) has +0.001 ns.
Its worst path is a released one in the top's transform engine
(``u_xform.pipe_stage[15]`` to ``u_xform.st_wr_data_q[54]``, -0.072 ns),
whose wire through the band's west end the rerouting lengthened. The ECO
keeps released cells as they are, so repair can't size it; opening the
released nets to buffers (attempt 4) made the stage worse. Attempt 3 is the
committed flow, and its misses stand in signoff/pending.

Figures of attempt 3
====================

From the development build of attempt 3 (``make block-gap``, THREADS = 4,
on the released database of commit bd052af). The whole sign-off of commit
71e80b3 rebuilt the same ECO layout byte for byte, and its sign-off figures
are in the README and runs/signoff.csv.

========================================  ==========================================
figure                                    value
========================================  ==========================================
cone gates copied                         488 (341 of them feed only read data or
                                          the TAP), and 35 flops
gates removed                             304
clock buffers added                       5 (``sg13g2_buf_8``, 3 to 8 flops each)
cells of the route stage's repair         99 added or sized
cells of the ECO stage's repair           241 added, 31 resized (new cells), 3
                                          limit buffers
nets routed again by the flow             843 (route stage), 376 and 6 (ECO stage)
``cells_added`` / goal                    832 / at most 800
``cells_removed``                         304
``cells_resized``, ``cells_moved``        0, 0 (goal 0)
``nets_rerouted`` / goal                  3,208 / at most 1,500
global route overflow                     130 tracks, 96 after the update
                                          behind repair
router violations, antenna violations     0, 0
scan chains                               16 chains of 399 to 404 flops (mean
                                          401.4), released 399 to 400
========================================  ==========================================

Timing in the flow, extracted, worst slack in ns:

========================  ============  ===========  ============  ===========
point                     slow setup    slow hold    fast setup    fast hold
========================  ============  ===========  ============  ===========
before the ECO's repair   -2.861        -0.044       +2.503        +0.032
after the ECO's repair    -0.072        +0.379       +2.481        +0.151
========================  ============  ===========  ============  ===========

The ``frozen`` check of sign-off passes (ports, pins, pin order, outline and
placement unchanged, with the 304 removed gates listed under ``except``),
and so do ``goals`` for ``cells_moved``; ``cells_added`` and
``nets_rerouted`` miss the ECO's own goals, which were set from the
estimate of the change before the first run and not changed after it.

Not checked
===========

Density is not checked by sign-off, and the ECO adds no density fill. The
copied read data and TAP cones are the synthesized cones whole; no
functional patch smaller than them was computed, which is why 304 released
gates were removed and 341 added in their place. The global route's
overflow and the rerouting of 3,208 nets come mostly from that.
