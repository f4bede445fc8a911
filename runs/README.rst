====
Runs
====

Every run that decided something has a record in this folder, failed ones
too. Slack is the worst setup slack in ``func`` at the slow corner with 5%
derates and 3% uncertainty, as the flow's own report gives it at that stage.
Hold is the worst hold slack at the fast corner where the stage reports it.
Overflow is global route's count of tracks over the adjusted capacity. Area
is the die. Each row names the commit whose files made it. Rows of a
sign-off run give sign-off's own setup and hold over every mode and corner.

.. list-table::
   :header-rows: 1
   :widths: 14 10 12 10 10 8 10 8 14 14

   * - run
     - commit
     - level, LANES
     - stage reached
     - WNS, ns
     - TNS, ns
     - hold, ns
     - overflow
     - router DRC
     - die, um
   * - `First synthesis <lanes.rst>`_
     - 91bc643
     - both, 1 to 3
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 
   * - `First placement <first_placement.rst>`_
     - 3a5be0f
     - rxlink, 3
     - placement
     - -0.135
     - -1.99
     - 
     - 
     - 
     - 1,100 x 2,340
   * - `First placement <first_placement.rst>`_
     - 3a5be0f
     - tormentil, 3
     - placement
     - -2.040
     - -316.0
     - 
     - 
     - 
     - 4,625 x 2,933
   * - `Partition store wires <partition_store_wires.rst>`_
     - f29a683
     - rxlink, 1
     - placement
     - -0.665
     - -21.9
     - 
     - 
     - 
     - 1,100 x 2,147
   * - `Partition store wires <partition_store_wires.rst>`_
     - 35c6ca1
     - rxlink, 1
     - placement
     - +0.224
     - 0
     - 
     - 
     - 
     - 1,100 x 2,147
   * - `Partition routed <partition_routed.rst>`_
     - 0126e63
     - rxlink, 1
     - ECO after detailed route
     - +0.301
     - 0
     - +0.216
     - 0
     - 0
     - 1,100 x 2,147
   * - `Top band at three lanes <top_band.rst>`_
     - 0126e63
     - tormentil, 3
     - detailed route, stopped
     - -1.416
     - 
     - +0.216
     - 26,340
     - 59,166
     - 4,625 x 2,933
   * - `Top placement at one lane <top_power_paths.rst>`_
     - 0126e63
     - tormentil, 1
     - placement
     - -2.038
     - -307.0
     - 
     - 
     - 
     - 4,625 x 2,741
   * - `Top placement at one lane <top_power_paths.rst>`_
     - 4f17089
     - tormentil, 1
     - placement
     - -1.260
     - -15.7
     - 
     - 
     - 
     - 4,625 x 2,741
   * - `Top band routed <top_routed.rst>`_
     - aca6611
     - tormentil, 1
     - ECO after detailed route
     - -0.584
     - 
     - +0.254
     - 210
     - 0
     - see floorplan
   * - `Top band routed <top_routed.rst>`_
     - fe6c725
     - tormentil, 1
     - ECO after detailed route
     - -0.966
     - -2.0
     - +0.299
     - 
     - 0
     - 4,625 x 2,725
   * - `Partition routed <partition_routed.rst>`_
     - fe6c725
     - rxlink, 1
     - ECO after detailed route
     - +0.521
     - 0
     - +0.159
     - 0
     - 0
     - 1,100 x 2,147
   * - `Own netlist checks <netlist_checks.rst>`_
     - fc4dd56
     - both, 1
     - final netlists
     - -0.269 flat
     - -0.701
     - +0.034 flat
     - 
     - 
     - 
   * - `Whole sign-off of the partition <signoff_partition.rst>`_
     - fc4dd56
     - rxlink, 1
     - sign-off, 28 checks pass
     - +0.573
     - 0
     - +0.012
     - 0
     - 0
     - 1,100 x 2,147
   * - `Whole sign-off of the top <signoff_top.rst>`_
     - fe6c725
     - tormentil, 1
     - sign-off, 23 checks pass
     - -0.127
     - 
     - +0.015
     - 
     - 0
     - 4,625 x 2,725
   * - `Top timing closure <top_closure.rst>`_
     - 77d2b63
     - tormentil, 1
     - sign-off slack and electrical
     - +0.093
     - 
     - -2.228
     - 
     - 0
     - 4,625 x 2,722
   * - `Top scan stitch <top_scan.rst>`_
     - 0dd8517
     - tormentil, 1
     - ECO, scan check
     - -0.752
     - 
     - +0.262
     - 
     - 0
     - 4,625 x 2,722
   * - `Top timing closure <top_closure.rst>`_
     - 9200b3a
     - tormentil, 1
     - sign-off slack and crossings
     - +0.112
     - 
     - +0.166
     - 
     - 0
     - 4,625 x 2,722
   * - `IR drop <ir_drop.rst>`_
     - 42bcfd6
     - both, 1
     - ECO, sign-off power and ir
     - 
     - 
     - 
     - 
     - 0
     - 4,625 x 2,722
   * - `Flat timing <flat_timing.rst>`_
     - 2cd50a5
     - both, 1
     - final netlists
     - -0.147 flat
     - 
     - +0.029 flat
     - 
     - 
     - 
   * - `Routed equivalence <equivalence.rst>`_
     - 2cd50a5
     - both, 1
     - final netlists
     - 
     - 
     - 
     - 
     - 
     - 
   * - `Whole sign-off of the partition <signoff_partition.rst>`_
     - 98472a0
     - rxlink, 1
     - sign-off, 28 checks pass
     - +0.641
     - 0
     - +0.165
     - 
     - 0
     - 1,100 x 2,143
   * - `Whole sign-off of the top <signoff_top.rst>`_
     - 98472a0
     - tormentil, 1
     - sign-off, 28 checks pass
     - +0.144
     - 0
     - +0.169
     - 
     - 0
     - 4,625 x 2,722
   * - `Hand-off views <handoff_views.rst>`_
     - 82f8b83, views 94b008f
     - both, 1
     - hand-off views, view check
     - 
     - 
     - 
     - 
     - 
     - 4,625 x 2,722
   * - `Block time, attempt A <block_time.rst>`_
     - 92cf0a2
     - both, 1
     - placement (4,321 cycles)
     - -0.590
     - 
     - 
     - 
     - 
     - 4,625 x 2,722
   * - `Block time, attempt B <block_time.rst>`_
     - 27d7e93
     - both, 1
     - placement (3,449 cycles)
     - +0.108
     - 
     - 
     - 
     - 
     - 4,625 x 2,722
   * - `Block time, attempt C <block_time.rst>`_
     - 41471f4
     - both, 1
     - placement (3,185 cycles)
     - -0.435
     - 
     - 
     - 
     - 
     - 4,625 x 2,722
   * - `Whole sign-off of the partition, block schedule <signoff_partition_schedule.rst>`_
     - 9d36b76
     - rxlink, 1
     - sign-off, 28 checks pass, goals and record fail
     - +0.226
     - 0
     - 
     - 
     - 0
     - 1,100 x 2,151
   * - `Whole sign-off of the top, block schedule <signoff_top_schedule.rst>`_
     - 9d36b76
     - tormentil, 1
     - sign-off, 27 checks pass; IR (taps, fixed in d70a204) and record fail
     - +0.000
     - 0
     - +0.155
     - 
     - 0
     - 4,625 x 2,748
   * - `Flow timing against sign-off timing <flow_correlation.rst>`_
     - 9d36b76
     - both, 1
     - ECO layouts, flow sessions against sign-off
     - 
     - 
     - 
     - 
     - 
     - 
   * - `Global routing overflow of the top <global_route_overflow.rst>`_
     - 583af55
     - tormentil, 1
     - routing
     - 
     - 
     - 
     - 0
     - 0
     - 4,625 x 2,718
   * - `Whole sign-off, closure, first run <signoff_closure.rst>`_
     - be23fac
     - rxlink, 1
     - sign-off, SIGNOFF PASS
     - +0.352
     - 0
     - +0.163
     - 100
     - 0
     - 1,100 x 2,136
   * - `Whole sign-off, closure, first run <signoff_closure.rst>`_
     - be23fac
     - tormentil, 1
     - sign-off, SIGNOFF FAIL (electrical, one pin 0.6 fF over)
     - +0.147
     - 0
     - +0.071
     - 0
     - 0
     - 4,625 x 2,718
   * - `Whole sign-off, closure, second run <signoff_closure.rst>`_
     - 42367a2
     - rxlink, 1
     - sign-off, SIGNOFF PASS
     - +0.352
     - 0
     - +0.163
     - 100
     - 0
     - 1,100 x 2,136
   * - `Whole sign-off, closure, second run <signoff_closure.rst>`_
     - 42367a2
     - tormentil, 1
     - sign-off, SIGNOFF PASS; own correlation check fails on the spread (53 ps)
     - +0.147
     - 0
     - +0.071
     - 0
     - 0
     - 4,625 x 2,718
   * - `Whole sign-off, closure, third run <signoff_closure.rst>`_
     - 42b63fd
     - rxlink, 1
     - sign-off, SIGNOFF PASS; every own check passes
     - +0.353
     - 0
     - +0.163
     - 100
     - 0
     - 1,100 x 2,136
   * - `Whole sign-off, closure, third run <signoff_closure.rst>`_
     - 42b63fd
     - tormentil, 1
     - sign-off, SIGNOFF PASS; every own check passes, correlation spread 32 ps
     - +0.107
     - 0
     - +0.162
     - 0
     - 0
     - 4,625 x 2,718
   * - `Release 1.0 <release_1_0.rst>`_
     - 42367a2
     - rxlink, 1
     - release run, SIGNOFF FAIL (mutants 83.3%, own bench)
     - +0.352
     - 0
     - +0.163
     - 
     - 0
     - 1,100 x 2,136
   * - `Release 1.0 <release_1_0.rst>`_
     - 42367a2
     - tormentil, 1
     - release run, SIGNOFF FAIL (levels: the partition's release)
     - +0.147
     - 0
     - +0.071
     - 
     - 0
     - 4,625 x 2,718
   * - `Release 1.1 <release_1_1.rst>`_
     - 42b63fd
     - rxlink, 1
     - release run, SIGNOFF PASS (mutants 86.7%, own bench)
     - +0.353
     - 0
     - +0.163
     - 
     - 0
     - 1,100 x 2,136
   * - `Release 1.1 <release_1_1.rst>`_
     - 42b63fd
     - tormentil, 1
     - release run, SIGNOFF PASS
     - +0.107
     - 0
     - +0.162
     - 
     - 0
     - 4,625 x 2,718
   * - `Stage keys by content <stage_keys.rst>`_
     - bd052af
     - both, 1
     - GDS and views, then a second checkout: no stage ran
     - 
     - 
     - 
     - 0 (top)
     - 0
     - 
   * - `Block interval ECO, attempt 1 <block_gap_eco.rst>`_
     - uncommitted
     - tormentil ECO, 1
     - ECO stage; new cells at their centroids
     - -1.105
     - 
     - +0.151
     - 81
     - 0
     - 4,625 x 2,718
   * - `Block interval ECO, attempt 2 <block_gap_eco.rst>`_
     - uncommitted
     - tormentil ECO, 1
     - ECO stage; flag in place of the compare, cells in one channel
     - -1.445
     - -27.714
     - +0.150
     - 42
     - 0
     - 4,625 x 2,718
   * - `Block interval ECO, attempt 3 <block_gap_eco.rst>`_
     - 1e64c46
     - tormentil ECO, 1
     - ECO stage; count carries as ANDs, flops between the SRAM halos
     - -0.072
     - -0.072
     - +0.151
     - 96
     - 0
     - 4,625 x 2,718
   * - `Block interval ECO, attempt 4 <block_gap_eco.rst>`_
     - uncommitted
     - tormentil ECO, 1
     - ECO stage; as 3, released nets open to buffers
     - -0.707
     - 
     - +0.151
     - 96
     - 0
     - 4,625 x 2,718
   * - `Whole sign-off with the ECO <signoff_block_gap.rst>`_
     - 71e80b3
     - rxlink, 1
     - SIGNOFF PASS
     - +0.353
     - 0
     - +0.163
     - 82 and 100 (accepted)
     - 0
     - 1,100 x 2,136
   * - `Whole sign-off with the ECO <signoff_block_gap.rst>`_
     - 71e80b3
     - tormentil, 1
     - SIGNOFF PASS
     - +0.107
     - 0
     - +0.162
     - 0
     - 0
     - 4,625 x 2,718
   * - `Whole sign-off with the ECO <signoff_block_gap.rst>`_
     - 71e80b3
     - tormentil ECO, 1
     - SIGNOFF FAIL (clocks; slack and goals open)
     - -0.067
     - -0.123
     - +0.162
     - 96
     - 0
     - 4,625 x 2,718
   * - `Block interval ECO, attempt 5 <block_gap_eco.rst>`_
     - 90b5270
     - tormentil ECO, 1
     - ECO stage; only changed cones, clock buffers sg13g2_buf_16
     - -0.046
     - 
     - +0.151
     - 88
     - 0
     - 4,625 x 2,718
   * - `Block interval ECO, attempt 6 <block_gap_eco.rst>`_
     - uncommitted
     - tormentil ECO, 1
     - ECO stage; as 5, routed nets held as fixed shapes
     - -1.302
     - 
     - -0.018
     - 88
     - 0
     - 4,625 x 2,718
   * - `Block interval ECO, attempt 7 <block_gap_eco.rst>`_
     - 279adc2
     - tormentil ECO, 1
     - ECO stage; as 5, late paths' released nets buffered
     - +0.034
     - 0
     - +0.151
     - 88
     - 0
     - 4,625 x 2,718
   * - `Block interval ECO, attempt 8 <block_gap_eco.rst>`_
     - cd8a112
     - tormentil ECO, 1
     - eco stage; as 7, then routed again around the released wires
     - +0.096
     - 0
     - +0.137
     - 88
     - 0
     - 4,625 x 2,718
   * - `Second whole sign-off with the ECO <signoff_block_gap_2.rst>`_
     - 3dd4a1c
     - rxlink, 1
     - SIGNOFF PASS
     - +0.353
     - 0
     - +0.163
     - 82 and 100 (accepted)
     - 0
     - 1,100 x 2,136
   * - `Second whole sign-off with the ECO <signoff_block_gap_2.rst>`_
     - 3dd4a1c
     - tormentil, 1
     - SIGNOFF PASS
     - +0.107
     - 0
     - +0.162
     - 0
     - 0
     - 4,625 x 2,718
   * - `Second whole sign-off with the ECO <signoff_block_gap_2.rst>`_
     - 3dd4a1c
     - tormentil ECO, 1
     - SIGNOFF OPEN (goals: nets rerouted)
     - +0.040
     - 0
     - +0.162
     - 88
     - 0
     - 4,625 x 2,718
   * - `Third whole sign-off with the ECO <signoff_block_gap_3.rst>`_
     - 156ae9e
     - rxlink, 1
     - SIGNOFF PASS
     - +0.353
     - 0
     - +0.163
     - 82 and 100 (accepted)
     - 0
     - 1,100 x 2,136
   * - `Third whole sign-off with the ECO <signoff_block_gap_3.rst>`_
     - 156ae9e
     - tormentil, 1
     - SIGNOFF PASS
     - +0.107
     - 0
     - +0.162
     - 0
     - 0
     - 4,625 x 2,718
   * - `Third whole sign-off with the ECO <signoff_block_gap_3.rst>`_
     - 156ae9e
     - tormentil ECO, 1
     - SIGNOFF PASS
     - +0.089
     - 0
     - +0.158
     - 88
     - 0
     - 4,625 x 2,718
   * - `Release 1.2 <release_1_2.rst>`_
     - 156ae9e
     - rxlink, 1
     - release run, SIGNOFF PASS (mutants 86.7%, own bench)
     - +0.353
     - 0
     - +0.163
     - 
     - 0
     - 1,100 x 2,136
   * - `Release 1.2 <release_1_2.rst>`_
     - 156ae9e
     - tormentil ECO, 1
     - release run, SIGNOFF PASS
     - +0.089
     - 0
     - +0.158
     - 
     - 0
     - 4,625 x 2,718
   * - `Figures of the ports and registers text <document_figures.rst>`_
     - ace52ac, patches of ``eco/block_gap``
     - tormentil, 1 and 3
     - RTL simulation
     - 
     - 
     - 
     - 
     - 
     - 
   * - `Status reset mend and scan_en timing <status_reset_eco.rst>`_
     - 7ac85e3
     - tormentil ECO, 1
     - eco stage, with the mend's edits
     - +0.096
     - 0
     - +0.137
     - 88
     - 0
     - 4,625 x 2,718
   * - `First sign-off of release 1.3, in two parts <signoff_status_reset.rst>`_
     - f6f6af3
     - rxlink, 1
     - SIGNOFF PASS
     - +0.353
     - 0
     - +0.163
     - 
     - 0
     - 1,100 x 2,136
   * - `First sign-off of release 1.3, in two parts <signoff_status_reset.rst>`_
     - f6f6af3
     - tormentil, 1
     - SIGNOFF OPEN (capture at the TDO flop)
     - -0.815
     - -0.815
     - +0.162
     - 
     - 0
     - 4,625 x 2,718
   * - `First sign-off of release 1.3, in two parts <signoff_status_reset.rst>`_
     - 7ac85e3
     - tormentil ECO, 1
     - SIGNOFF PASS
     - +0.089
     - 0
     - +0.158
     - 88
     - 0
     - 4,625 x 2,718
   * - `Release 1.3 <release_1_3.rst>`_
     - f6f6af3
     - rxlink, 1
     - release run, SIGNOFF PASS (mutants 86.7%, own bench)
     - +0.353
     - 0
     - +0.163
     - 
     - 0
     - 1,100 x 2,136
   * - `Release 1.3 <release_1_3.rst>`_
     - 7ac85e3
     - tormentil ECO, 1
     - release run, SIGNOFF PASS
     - +0.089
     - 0
     - +0.158
     - 
     - 0
     - 4,625 x 2,718
   * - `Whole sign-off of release 1.3, uninterrupted <signoff_release_1_3.rst>`_
     - e9a0ffc
     - rxlink, 1
     - SIGNOFF PASS
     - +0.353
     - 0
     - +0.163
     - 
     - 0
     - 1,100 x 2,136
   * - `Whole sign-off of release 1.3, uninterrupted <signoff_release_1_3.rst>`_
     - e9a0ffc
     - tormentil, 1
     - SIGNOFF OPEN (capture at the TDO flop)
     - -0.815
     - -0.815
     - +0.162
     - 
     - 0
     - 4,625 x 2,718
   * - `Whole sign-off of release 1.3, uninterrupted <signoff_release_1_3.rst>`_
     - e9a0ffc
     - tormentil ECO, 1
     - SIGNOFF PASS
     - +0.089
     - 0
     - +0.158
     - 88
     - 0
     - 4,625 x 2,718
