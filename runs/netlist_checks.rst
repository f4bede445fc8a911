===========================================
Run: own checks on the final netlists
===========================================

``make verify`` ran the project's netlist checks on the views written from
each level's ECO layout (commit fe6c725 for the layouts, fc4dd56 for the
constraints of the second flat timing run), in about two minutes each.

==========================  ==========  ==================================================
check                       verdict     figures
==========================  ==========  ==================================================
scan shift, rxlink          pass        16 chains of 359 or 360 flops, each pattern out
                                        after exactly its traced length
scan shift, tormentil       pass        16 chains of 1,838 to 1,843 flops (four partitions
                                        of 359 or 360 and 402 to 407 of the top's own), with
                                        4 or 5 lockup latches each
control outputs, rxlink     pass        9 outputs known in 2,000 cycles after reset
control outputs, tormentil  pass        14 outputs known in 2,000 cycles after reset
netlist memory BIST         pass        MBIST_STATUS 0x00000003 after 5,244 cycles,
                                        every one of the 30 SRAMs passing
flat timing                 fail        func and bist setup -0.269 ns at the slow corner;
                                        every hold and every test-mode setup met
==========================  ==========  ==================================================

Flat timing also fails shift hold by 2.624 ns at the slow corner (TNS
-156.5 ns), on paths like::

    Startpoint: u_regif.port_req$_DFFE_PP0P_ (reg_clk)
    Endpoint: u_regif.u_req_sync.meta$_DFF_PP0_ (clk)
      0.778   data arrival time, against a clk arrival of 3.595

These are functional paths from reg_clk and tck flops into the D pins of clk
flops, where the core tree is about 3 ns deeper than the small trees of the
register port and TAP. In shift every flop takes its scan input, so these
paths carry no data. A shift exception that cut their hold cleared the
check (+0.149 ns slow, +0.034 ns fast), but it matched no path in the
sign-off's own reading, which times shift hold clean on the partition
views, so it was dropped and the miss stays under ``flat_timing``. The hold
from each partition's lockup latches into the next partition or the top's
segment kept 20 ns or more.

The other miss is the top's own setup in func and bist.
