===========================================
Run: own checks on the final netlists
===========================================

``make verify`` ran the project's netlist checks on the views written from
each level's ECO layout (layouts and scripts of commit 98472a0), in 2
minutes 19 seconds at 3 threads.

==========================  ==========  ==================================================
check                       verdict     figures
==========================  ==========  ==================================================
scan shift, rxlink          pass        16 chains of 359 or 360 flops, each pattern out
                                        after exactly its traced length
scan shift, tormentil       pass        16 chains of 1,838 to 1,843 flops (four partitions
                                        of 359 or 360 and 402 or 403 of the top's own)
control outputs, rxlink     pass        9 outputs known in 2,000 cycles after reset
control outputs, tormentil  pass        14 outputs known in 2,000 cycles after reset
netlist memory BIST         pass        MBIST_STATUS 0x00000003 after 5,244 cycles,
                                        every one of the 30 SRAMs passing
flat timing                 pass        every mode at the slow and fast corners; setup
                                        +0.128 ns in func and bist at the slow corner,
                                        hold +0.135 ns at the fast corner, shift hold
                                        +0.162 ns
==========================  ==========  ==================================================

Flat timing now cuts a flop's D pin only where the timer itself holds its
scan enable at 1 under the mode's case values, as `flat timing <flat_timing.rst>`_
describes; the shift constraints cut the same hold checks for sign-off. The
hold from each partition's scan_out into the next hop keeps 19.99 ns or more.

The first run of these checks, on the layouts of commit fe6c725, failed flat
timing (func and bist setup -0.269 ns, shift hold -2.624 ns on functional
cross-clock D paths); the other checks passed with the figures above.
