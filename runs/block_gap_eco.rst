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

The ECO layout of release 1.3 (uninterrupted whole sign-off of commit
e9a0ffc; the first sign-off, of commit f6f6af3, drew the same file), which
adds two cells of the status reset mend beside the TAP to the layout of
release 1.2 (`status reset mend <status_reset_eco.rst>`_). The new cells lie in the band's
west end, between the register file and the free rows between the SRAM
halos east of ``u_tmem0`` and ``u_tmem1``.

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

The registers that the change names are the 35 new flops,
``u_regif.core_rdata[31:0]`` and ``u_tap.dr_shift[31:0]``, 99 in all. The
patched top synthesizes to 37,545 cells and 6,423 registers, against 37,280
and 6,388 released.

Of the 64 named registers that the released layout holds, the cone stage
finds 46 whose D function is unchanged: ``core_rdata[31:16]`` (the new
register's upper half reads 0 like the address map's unused bits) and
``dr_shift`` but for bits 28 and 29 (IDCODE's version field). It compares
the released and new D cones of each on 4,096 random values of the
registers, ports and macro pins on their boundary (62 agree), and proves
those that agree equal by SAT on a miter of the two cones in yosys (46
proved). ``core_rdata[15:0]`` agree on every random value but the proof
finds them changed: they differ only when the read address is 0x02C, which
random values are unlikely to hit. A proof that ends in neither verdict
fails the stage. The 53 changed registers (35 of them new) take their new
cones.

The flow
========

======  ======================================================================
stage   what it does
======  ======================================================================
cone    reads the released and the new synthesized netlists, keeps the
        released cone of each named register whose D function is proved
        unchanged, follows each changed register's D input back to flops,
        ports and macro pins, and copies those gates into the database
        under new names; moves the 18 D inputs of existing registers that
        changed to the new cones and removes the gates that no longer drive
        anything
place   takes the fill out, seeds the new flops in the free rows between
        the SRAM halos east of ``u_tmem0`` and ``u_tmem1``, the gates that
        feed only the read data or the TAP near the register file, the
        rest at the centroids of their connections, and legalizes the new
        cells alone with every released cell locked; gives the new flops
        clock buffers of their own (``sg13g2_buf_16``) and joins reset and scan enable to
        neighbouring registers' nets
scan    inserts each new flop between two ``clk`` flops of a chain near it,
        so that no lockup latch is added
route   routes the nets of new and changed cells incrementally, repairs the
        new logic on the global routes, fills and routes in detail
repair  the released ECO stage's extraction, margins and repairs, with every
        released cell and net kept as it is, then the limit buffers; then
        buffers on the released nets of the paths that end under 0.10 ns
        at the slow corner (every cell kept and locked, only those nets
        open to repair), fill and the routing and antenna checks
eco     keeps the repair stage's cells and places; gives every net with its
        released connections its released wiring back, takes up every net
        whose connections changed, and routes those in a scratch session in
        which every other wire is a fixed shape (held wires of clock nets
        drawn wide enough to keep their non-default spacing); then up to
        five rounds on the nets of the paths under 0.10 ns and the nets
        near a load or slew limit: such a net that was routed far round
        takes the repair stage's wiring, and the nets routed in this stage
        that couple 3 fF or more to one are routed again with the late
        nets' wires drawn one track wider on each side; routing and antenna
        checks, and no load, slew or fanout limit missed
======  ======================================================================

Attempts
========

Each attempt is the whole ECO flow from the released database, timed on
extracted wires at the slow corner after the last repair. Attempts 1 to 4
ran on the released database of commit bd052af, attempts 5 to 7 on that of
commit 539d59c (the same released layout), all at THREADS = 4.

==  =====================================================  =========  =========
#   change                                                 setup, ns  nets
                                                                      rerouted
==  =====================================================  =========  =========
1   new cells at the centroids of their connections,       -1.105
    magnitude compare in ``gap_max``'s update
2   flag in place of the compare, every new cell seeded    -1.445
    in the channel between ``u_tmem1`` and ``u_tmem0``
3   count carries as ANDs, flops seeded between the        -0.072     3,208
    SRAM halos, read data and TAP gates near the register
    file
4   as 3, with the released nets open to repair's          -0.707
    buffers
5   as 3, with only the cones of registers whose D         -0.046     2,600
    function changed (315 gates, 99 removed), and the
    new flops' clock buffers ``sg13g2_buf_16``
6   as 5, with every routed net held as fixed shapes       -1.302     about
    while the open nets are routed in a scratch session               1,100
    and spliced back (trial, not committed)
7   as 5, with the released nets of the paths under        +0.034     2,708
    0.10 ns open to buffers after the routed repair
8   as 7, then the eco stage: released wiring back, the    +0.096     1,460
    changed nets routed around the held wires, late
    nets shielded and detours given the repair stage's
    wiring
==  =====================================================  =========  =========

The nets rerouted are the ``frozen`` check's figure, from sign-off runs
with ``--only frozen,goals,slack,clocks`` on attempts 5 and 7, with
``--only frozen,slack,clocks`` on attempt 8, and from the whole sign-off on
attempt 3; attempt 6's is counted from its DEF against
the released one (304 released nets with unchanged pins rerouted, 207 with
changed pins, 497 new) and was not run through sign-off.

In attempt 1 the counter's flops were legalized up to 946 um apart in the
band, and its ripple count and compare ran across that distance
(``gap_count[2]`` to ``gap_max[6]``, -1.028 ns at sign-off, 23 endpoints).
In attempt 2 the flops still found no gap wide enough in the channel and
spread over 800 um, and the count's increment, built as a ripple chain,
missed by 1.4 ns. Attempt 3 keeps the counter together in the free rows,
and its worst new path (``u_seq.blocks[0]`` to ``gap_max``) has +0.001 ns.
Its worst path is a released one in the top's transform engine
(``u_xform.pipe_stage[15]`` to ``u_xform.st_wr_data_q[54]``, -0.072 ns).
Opening every released net to repair's buffers (attempt 4) made the stage
worse.

Attempt 5 copies 173 fewer gates and removes 205 fewer, and its clocks
check passes at every corner (attempt 3's new flop ``gap_count[4]`` read
153.4 ps at the typical corner with ``sg13g2_buf_8``). Its setup still
missed: -0.046 ns in the flow on the transform engine path, and -0.083 ns
at sign-off on ``u_seq.clearing`` to ``u_tmem0.u_macro/B_DIN[3]``. On the
transform engine path every net keeps its released length, but the
extracted loads rose: the net of ``remap12485`` (``sg13g2_a21oi_1``) from
54.0 to 66.5 fF, its coupling from 11.8 to 33.3 fF, to ECO nets and to
released nets that the router moved beside it (``u_bcast.u_recip.sum[31]``,
6.0 fF). The path lost 0.47 ns from +0.419 ns in the released layout.

Attempt 6 tried to keep the released wires where they were, following
``signoff help closing`` (ECO section): a scratch session read the layout
as DEF with every routed net made a special net of its exact shapes,
routed the open nets, and their wiring was encoded into the layout.
Routed nets whose Metal1 or Metal2 shapes came within 0.15 um of a new
cell's pin were routed again, and pins that the router found walled in or
crowded freed their neighbours in up to four tries. It ended with no
routing or antenna violation and about 1,100 nets rerouted, but the
ECO's repair then stopped at -0.268 ns by its own estimate, sizing only
(RSZ-9933: further steps gained less than they cost), and the extracted
layout read -1.302 ns on the new ``gap_max`` paths; with
``set_opt_config -area_per_period 10`` it read -0.824 ns, and with a
strong buffer beside every driver slower than 0.40 ns on a late path,
-1.174 ns and a hold miss of 0.214 ns. The transform engine path read
-0.106 ns there too, so holding wires does not cure the coupling that
attempt 5 shows. Each scratch try took about 2.5 minutes at four threads,
and the ECO about 25 minutes in all against 7 for attempt 5. It was not
committed.

A further trial on attempt 7's layout put back the released wiring of the
1,710 released nets that the router had moved without a change of pins,
and gave each net that a routing violation named its new wiring again:
after six rounds 434 nets kept their released wires and violations still
named 9 more. That would leave about 2,270 nets rerouted, still over the
goal, and it was not committed.

In attempt 7, after the routed repair, the paths that end under 0.10 ns
at the slow corner name 174 nets; with every cell kept and locked, repair
buffers those nets alone (45 buffers, at a setup margin of 0.15 ns) and
the buffered nets are routed again. It met setup but rerouted 2,708 nets.

Attempt 8 is the committed flow: attempt 7's stage, now named ``repair``,
then a new ``eco`` stage that keeps its cells and routes its nets again
around the released wires (``eco/block_gap_eco.tcl``). Unlike attempt 6,
the repair's buffers are already in place, so no repair runs on held
wires. Step by step, as the stage's log reads in the whole sign-off of
commit 156ae9e (THREADS = 4, flow timing at the slow corner); the variants
named below were development runs of the stage before it was committed,
whose flows are not kept:

- 1,710 nets with their released connections get their released wiring
  back; 920 nets whose connections changed are taken up; 332 released
  nets whose Metal1 or Metal2 wires lie within 0.15 um of a new cell's pin
  are taken up too, and 1,252 nets are routed in the scratch session
  (second try; the first found one pin walled in). Setup read -0.156 ns.
- The loss was on released transform engine paths whose wires had not
  changed: their extracted loads rose, the SRAM read data net
  ``u_tmem1.rd_data[2]`` from 241 to 277 fF, and the top's clock trunk
  ``clknet_2_0__f_clk`` from 180 to 296 fF (slow corner), which delayed
  the launch clock by 0.33 ns. The held wires are special wires, which
  carry no non-default rule, so the scratch router had put new nets at
  the default spacing beside the clock nets' double-spaced wires. Drawn
  wide enough to keep that spacing, the held clock wires left setup at
  -0.032 ns.
- The nets of the late paths (and of pins near a load or slew limit, read
  with 10% more capacitance as the repair stage reads them) are then
  shielded: the nets routed in this stage that couple 3 fF or more to one
  of them (``scripts/eco_coupling.py`` on the slow corner's SPEF) are
  routed again with the shielded nets' held wires one track wider on each
  side. A run that shielded only the late paths' nets reached +0.118 ns
  after two rounds, but ended with an edge of 0.64 ns against 0.60 ns at
  an SRAM data input (``u_tmem1.u_macro/B_DIN[24]``), whose released net
  had gained coupling. With the nets near a limit shielded too, a new
  counter net (``eco_block_gap_n202``), routed 1,364 um round against
  146 um in the repair stage, read a 3.9 ns edge against its 2.51 ns
  limit at the end, and the stage's closing check of load, slew and
  fanout limits stopped it with an error, as it must on such a layout.
- Such a net, when it is late or near a limit and routed more than 1.5
  times its repair stage length plus 20 um, takes the repair stage's
  wiring, and the nets that its wiring then meets in a routing fault are
  routed around the held wires (2 nets, 28 named in faults). Giving all 25
  nets routed that far round their repair stage's wiring instead named
  321 nets in faults, and setup fell to -0.668 ns; it was not kept.
- With the shielded nets kept from round to round, five rounds ended at
  +0.096 ns (rounds: +0.005, +0.040, +0.095, +0.066, +0.095 ns), hold
  +0.137 ns at the fast corner, and no load, slew or fanout limit missed.

Figures of attempt 8
====================

From the ECO build of the whole sign-off of commit 156ae9e (``make
signoff`` from a clean checkout, THREADS = 4; the stage's flow is that of
commit cd8a112). Step figures are read from that run's log; the frozen
and timing figures at sign-off are that run's (see "Third whole sign-off
with the block interval ECO"). A development build of the same flow gave
the same step figures before it was committed.

========================================  ==========================================
figure                                    value
========================================  ==========================================
nets given their released wiring back     1,710
nets whose connections changed            920, taken up and routed around the held
                                          wires
released nets taken up beside new pins    332 (first routing), 35 and 183 more
                                          where later tries freed walled-in pins or
                                          the wires round a fault
nets given the repair stage's wiring      2 (round 1; 28 nets named in faults then
                                          routed again)
nets routed again beside shielded nets    38, 19, 11, 14 and 32 in rounds 1 to 5
``cells_added`` / goal                    696 / at most 800
``cells_removed``                         99
``cells_resized``, ``cells_moved``        0, 0 (goal 0)
``nets_rerouted`` / goal                  1,460 / at most 1,500
router violations, antenna violations     0, 0
setup / hold in the flow                  +0.096 ns (slow) / +0.137 ns (fast)
setup / hold at sign-off                  +0.089 / +0.158 ns
========================================  ==========================================

A variant with three rounds and the shielded nets of the current round
alone read 1,364 nets rerouted and +0.039 ns at sign-off (+0.010 ns in the
flow); keeping the shielded nets of every round raised setup and added the
nets that the fourth round's freed wires brought (183). The global route
overflow of the route stage is unchanged (88 tracks).

Figures of attempt 7
====================

From the development build of attempt 7 (``make block-gap``, THREADS = 4,
from commit 279adc2's flow on the released database), and a sign-off run
with ``--only frozen,goals,slack,clocks`` on it. The whole sign-off of
commit 3dd4a1c rebuilt the ECO layout byte for byte; its record is "Second
whole sign-off with the block interval ECO", and its figures are in the
README and runs/signoff.csv.

========================================  ==========================================
figure                                    value
========================================  ==========================================
named registers with the released D       46 (62 agree on random values)
function
cone gates copied                         315 (168 of them feed only read data or
                                          the TAP), and 35 flops
gates removed                             99
clock buffers added                       5 (``sg13g2_buf_16``, 3 to 8 flops each)
cells of the route stage's repair         54 added or sized
cells of the ECO stage's repair           245 added, 20 resized (new cells), 2
                                          limit buffers, 45 buffers on late paths
nets routed again by the flow             559 (route stage), 385, 4 and 62 (ECO
                                          stage)
``cells_added`` / goal                    696 / at most 800
``cells_removed``                         99
``cells_resized``, ``cells_moved``        0, 0 (goal 0)
``nets_rerouted`` / goal                  2,708 / at most 1,500
global route overflow                     88 tracks at the end of the route
                                          stage's incremental global route
router violations, antenna violations     0, 0
scan chains                               16 chains of 399 to 404 flops (mean
                                          401.4), released 399 to 400
setup / hold at sign-off                  +0.040 / +0.162 ns
========================================  ==========================================

Timing in the flow, extracted, worst slack in ns:

========================  ============  ===========  ============  ===========
point                     slow setup    slow hold    fast setup    fast hold
========================  ============  ===========  ============  ===========
before the ECO's repair   -2.940        -0.000       +2.503        +0.028
after the ECO's stage     +0.034        +0.368       +2.482        +0.151
========================  ============  ===========  ============  ===========

The ``frozen`` check passes (ports, pins, pin order, outline and placement
unchanged, with the 99 removed gates listed under ``except``), and so do
``goals`` for ``cells_added`` and ``cells_moved``; ``nets_rerouted`` misses
the ECO's own goal, which was set from the estimate of the change before
the first run and not changed after it. About 1,710 of the 2,708 are
released nets whose pins did not change and whose wires the detailed router
moved to make room for the ECO's nets: its first pass over the 559 open
nets of the route stage left 1,736 violations, which its later passes
cleared by moving neighbours.

Not checked
===========

Density is not checked by sign-off, and the ECO adds no density fill. The
cone filter's random values and SAT proof cover the D input of each named
register alone, over the boundary that both netlists share; it is not
checked apart from the equivalence of the routed netlist with the patched
RTL, which covers the whole top. The late-path buffers are chosen from the
flow's extraction, which read the SRAM input path 0.076 ns better than
sign-off did in attempt 5; no margin beyond the repair's 0.15 ns covers
that.
