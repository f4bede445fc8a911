===================================================
Run: top timing closure, port buffers and shift hold
===================================================

The top's last whole run (commit fe6c725) missed placed setup by 0.798 ns,
sign-off setup by 0.127 ns and port buffers on 13 ports. These runs took the
top from there to a layout on which sign-off's slack, electrical and
crossings checks pass. Every run used 4 threads unless the table says
otherwise, and the partition was rebuilt with each flow change, with an
unchanged ECO result (+0.584 ns setup, +0.162 ns hold from commit 2aa7cd4 on).

Synthesis
---------

The top's synthesis estimate called the clock met with 0.19 ns to spare,
while the placed paths across the band missed it by a tenth of the period.
Its estimated paths are now lengthened by a tenth (commit cc8e881), which
made the carry networks of the power unit's pair sums and the transform's
product stages wider for 59 more cells (36,134 against 36,075). Alone it did
not close placement, because the worst placed path moved from run to run:

=====================================  ===========  ==================================
synthesis estimate                      placed WNS   worst placed path
=====================================  ===========  ==================================
as before                               -0.798 ns    ``u_pwr.square`` to ``u_pwr.pair``
paths lengthened by 10%                 -0.711 ns    ``u_bcast.mul_sum`` to ``bc_data``
paths lengthened by 15%                 -0.974 ns    ``u_bcast.u_recip.norm_expo``
=====================================  ===========  ==================================

Layout
------

Placement now ends with a setup repair on the placed wires, the clock still
ideal (commit c9f6fd8). That took the top's placed slack to +0.263 ns and the
partition's to +0.143 ns.

Sign-off then read hold 45 ps short at the fast corner on 13 scan inputs,
where the flow had repaired at the slow corner alone, and setup 0.173 ns
short from the band's S SRAM ports into the butterfly, where the flow's
nominal wires read -0.014 ns. Sign-off times the slow corner with maximum
wires, about a tenth over nominal. Every stage now times both corners
(commit 2aa7cd4) and the ECO repairs setup with 0.2 ns of margin
(commit a9761ac).

The ECO puts a buffer back on each switching port whose loads or driver are
not a buffer or delay cell (commit a848839). It put back 11 on the first
layout and none on the later ones, where the placement's port buffers
survived.

Shift hold
----------

Two kinds of shift hold miss came up at sign-off. Functional paths from
``reg_clk`` and ``tck`` flops into ``clk`` D inputs missed by up to 2.1 ns,
because the core tree is about 3 ns deeper. Shift selects every scan input,
so the shift constraints now cut hold from each other clock into the D pins
of a clock's flip-flops, leaving lockup latches and scan inputs timed
(commit 3b7f296). Sign-off's exceptions check finds the exception matching
paths, and flat timing reaches the same result by its own rule.

Chain 12 then ended its ``tck`` run on the TAP's falling-edge ``tdo`` flop.
Its lockup latch took that flop's inverted clock, opened on the rising edge
and raced the ``clk`` run's later clock, missing hold by 2.2 ns. The latch
behind a falling-edge flop now takes the clock ahead of the flop's inverter
(commit 9200b3a). The latch borrows time, so the worst ``func`` setup path
reads 0 ns, into ``scan_lockup_12_clk``; the worst path between flip-flops
has +0.112 ns.

Results
-------

Sign-off ran with ``--only slack,electrical,crossings,structure`` on the
layout of commit 77d2b63 and ``--only slack,crossings`` on that of commit
9200b3a, and flat timing with ``make flat-timing`` on both.

======================================  ==========  ==========  ==========
figure                                  fe6c725     77d2b63     9200b3a
======================================  ==========  ==========  ==========
placed setup, top                       -0.798 ns   +0.036 ns   0.000 ns
ECO setup / hold, top, flow's wires     -0.966 /    +0.115 /    0.000 /
                                        +0.299 ns   +0.164 ns   +0.164 ns
sign-off setup, func, slow              -0.127 ns   +0.093 ns   0 (latch),
                                                                +0.112 ns
sign-off hold, every mode               +0.015 ns   -2.228 ns   +0.166 ns
electrical                              13 ports    pass        not run
crossings                               3 faults    pass        pass
flat timing                             fail        fail        pass
======================================  ==========  ==========  ==========

The grid change that followed (commit 98472a0, see `IR drop <ir_drop.rst>`_)
moved the placement again: the top's placed setup is -0.217 ns there,
within the 0.40 ns that the stage slack check allows at placement, on the
butterfly's odd inputs (``u_xform.u_bfly.diff_odd_im``), and its ECO ends at
+0.124 ns setup and +0.165 ns hold.

Not checked here: DRC, LVS and the other sign-off checks, which the whole
runs take (`whole sign-off of the partition <signoff_partition.rst>`_,
`whole sign-off of the top <signoff_top.rst>`_).
