===============================
Run: whole sign-off of the top
===============================

``signoff run signoff/tormentil.toml -j 8 --record`` ran every check on the
top's ECO layout with the partition's views and GDS (layouts of commit
fe6c725), in 35 minutes. Lines from the report::

    PASS  drc, lvs, routing, antenna, placement, macros, grid, power
    PASS  equiv, rtl, structure, size, bench, gatesim, coverage, mutants
    PASS  clocks 44 of 44, constrained, sdc, corners, parasitics
    FAIL  slack        82 of 84 items passed
            fail setup/func/slow_1p08V_125C: -0.12739 ns, u_bcast.u_recip.lead_count[4]
            to u_bcast.u_recip.norm_div[14]; 3 of 14434 endpoints miss
    FAIL  electrical   36 of 37 items passed
            fail port_buffers: 13 ports meet logic with no buffer or pad between
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 1.0702 % (at most 0.6), 12.8 mV at u_link2
            fail drop/VSS: 0.65042 % (at most 0.6)
    FAIL  crossings    12 of 14 items passed
    FAIL  exceptions   2 of 3 items passed
    FAIL  levels       build/signoff/rxlink/report.json says FAIL
    OPEN  goals        bench_block_cycles: 4733 (at most 3200)
    SIGNOFF FAIL tormentil (not signed off): 23 passed

==========================  ================  ====================
figure                      value             limit
==========================  ================  ====================
cells, all levels           163,082
top's own synthesized       36,065            78,000
die                         12.59 mm2
power, workload             255.5 mW
static IR drop              1.07% VDD         0.6%
setup, hold                 -0.127, +0.015    0
signal wire                 3.69 m
router violations           0                 0
==========================  ================  ====================

Causes and what follows:

- ``slack``: the reciprocal's leading-zero count feeds its normalizing
  shift in one cycle. The flow's own extraction read the top 0.97 ns short
  after the ECO stage, sign-off 0.13 ns, so the ECO repairs against a
  pessimistic figure. A register between the count and the shift is the fix.
- ``electrical``: repair removed the buffers on 13 reference data ports,
  whose register slices now load their skid entry from the port every cycle.
  The flow must put a buffer on every port after its last repair.
- ``ir``: the drop peaks over ``u_link2``, because the top's current to a
  partition's far side can only flow in the partition's own TopMetal1. The
  top grid needs TopMetal2 straps across the partitions, or more taps.
- ``crossings``: with the chains ending on ``clk``, the scan stitch ended the
  ``reg_clk`` and ``tck`` segments of three chains on the first stage of a
  reset or port synchronizer, which then feeds a lockup latch or
  ``scan_out``. The stitch must keep such a stage in front of its second
  stage at the end of a run too.
- ``exceptions``: a hold exception for cross-clock D paths in shift matched
  no path in the sign-off's reading. It was dropped in commit 2dc8633,
  after which the early run passes.
- ``levels``: the partition's run ended FAIL only on its record row, which is
  now gone.
