========================
Run: partition routed
========================

The partition went from placement through the clock tree, routing, the
finishing stage and the ECO stage at LANES = 1 (commit 0126e63, 33,528
synthesized cells, die 1,100.16 x 2,147.04 um).

=====================================  ===========  ===========
point                                  setup, ns    hold, ns
=====================================  ===========  ===========
placement                              +0.224
ECO stage, before repair (extracted)   +0.301       +0.158
ECO stage, after repair                +0.301       +0.216
=====================================  ===========  ===========

Global route had no overflow against the real capacity. Detailed routing
left no violation, and the router's check and the antenna check on the ECO
layout found none. Signal wire is 3.02 m, on Metal2 to Metal5 only.

The ECO stage exists because the first partial sign-off of an earlier
routed layout failed ``electrical`` on two SRAM data inputs (0.6024 and
0.6014 ns of slew against 0.5952). Delay cells placed by hold repair in
front of the SRAM inputs drove those edges. The ECO stage repairs hold with
buffers alone, and the same partial sign-off then passed ``electrical`` and
``slack`` on the repaired layout.
