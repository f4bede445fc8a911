=====================
Run: top scan stitch
=====================

The top's segments were stitched one clock after another, ``reg_clk``,
``tck``, then ``clk``. Every partition chain leaves ``u_link3`` at the east
end of the band's south edge, while the register port and TAP flops sit in
the west end, 60 to 230 um from the west edge, beside the scan ports. A
segment that held such flops therefore ran from ``u_link3`` to the west end,
back east along its ``clk`` stripe and west again to ``scan_out``, crossing
the 4.5 mm band three times. 15 of the 16 segments did so. The one with
``clk`` flops only measured 9.2 mm, the others 14.7 to 19.0 mm.

Each segment now orders its ``clk`` flops along one path from ``u_link3``'s
``scan_out[k]`` to the top's ``scan_out[k]``, and takes the ``reg_clk`` and
``tck`` flops in one detour from that path, at the point where it adds the
least wire. The detour never starts after the last flop, so that every
segment still ends on ``clk``, nor between the two stages of a synchronizer.
A segment with all three clocks now has three lockup latches instead of two.
The hops from ``u_link3`` into the segments and from the segments to
``scan_out`` add up to 5.1 mm of the 145 mm, so the stripes are still given
to the chains as before.

The ``crossings`` failure had another cause. The stitch took a flop for a
synchronizer's first stage only where at most 16 buffers or inverters led to
its D pin from a tie cell or from a flop of another clock. At the top the
constant of the three reset synchronizers reaches D through longer buffer
chains, and ``u_regif.u_port_up`` and ``u_regif.u_core_up`` take the
other side's synchronized reset through the test-mode bypass multiplexer, so
five of the nine first stages were stitched as ordinary flops. Two of them
then ended a run. The stitch now follows buffers and inverters to any depth
and through the data inputs of multiplexers, and finds all nine. Six flops
that hold a constant are kept beside their one load as well.

The scan check had the same depth limit and gave up at any buffer on a first
stage's output, so it passed both faults. It also flagged
``u_xform.own_m[15]`` and ``u_xform.own_a[15]`` in chain 5. These are the
top bits of the transform engine's port reservation shift registers. With
``XF_RESV`` = 16 and three multiplier slots, nothing ever sets bit 15, so
each holds a constant 0, equal to its reset value, and feeds bit 14 in the
same clock. They are not synchronizers. The check now traces sources like
the stitch, counts a constant only where it is 1 (every scan flop resets to
0), and follows a first stage's loads through buffers. The new case
``tests/cases/scan_sync_order`` swaps the two stages of the partition's reset
synchronizer, and the check refuses it::

    FAIL rxlink_scan_lockups: chain 4: first stage u_rst_sync.u_sync.meta$_DFF_PN0_ is not followed by its second stage
    synchronizer order case: PASS, the check refused the layout

On the layout of commit a848839 the corrected check finds the faults that
``crossings`` reported, and two more where a first stage drove the scan input
of another flop::

    chain 1: first stage u_regif.u_port_up.meta$_DFF_PP0_ is not followed by its second stage
    chain 4: first stage u_regif.u_core_up.meta$_DFF_PP0_ is not followed by its second stage
    chain 9: first stage u_rst_sync.u_sync.meta$_DFF_PN0_ is not followed by its second stage
    chain 11: first stage u_regif.u_port_rst.u_sync.meta$_DFF_PN0_ is not followed by its second stage

Both columns come from ``make BUILD=build THREADS=4 build/tormentil/eco.odb``
on the partition views of the same build, followed by the ``tormentil`` part
of ``make floorplan-check`` and ``signoff run signoff/tormentil.toml --only
crossings,structure``. The new figures are from commit 0dd8517.

==================================  ======================  ======================
figure                              a848839                 0dd8517
==================================  ======================  ======================
stitching wire, check               254.2 mm                145.0 mm
share of the routed wire            6.79% of 3.742 m        3.97% of 3.648 m
stitching, stitch's own estimate    238.1 mm                121.5 mm
full chains, flops                  1,838 to 1,843          1,838 to 1,843
largest departure from the mean     0.14%                   0.14%
lockup latches at the top           21                      36
first stages found by the stitch    4 of 9                  9 of 9
crossings faults                    2 first stages          none
setup / hold after the ECO, ns      -0.712 / +0.279         -0.752 / +0.262
==================================  ======================  ======================

The scan shift simulation on the top's final netlist
(``scripts/scan_shift.sh tormentil``, the top's part of ``make scan-shift``)
flushes its pattern through all 16 chains::

    scan: chain 0 passes, 1838 flops, pattern out after 1838 cycles
    scan: chain 15 passes, 1843 flops, pattern out after 1843 cycles
    scan: tormentil PASS

Sign-off's ``slack`` check (``--only slack``) on the same layout finds every
scan path in ``shift`` within its limits, with the least hold margin +0.063 ns
at the fast corner, into a scan input, and +0.33 ns into the new lockup
latches at the slow corner. Its 77 hold misses in ``shift`` are all on
functional D pins from ``reg_clk`` and ``tck`` into ``clk``, which shift does
not use and which the pending list gives under flat timing. The setup miss in
``func`` is on a transform path::

    fail hold/shift/slow_1p08V_125C: -2.7697 ns (at least 0), u_regif.port_req$_DFFE_PP0P_/Q to u_regif.u_req_sync.meta$_DFF_PP0_/D; 77 of 14434 endpoints miss
    fail setup/func/slow_1p08V_125C: -0.14648 ns (at least 0), u_smem0.rdata[13]$_DFF_P_/Q to u_xform.u_bfly.sum_even_re[16]$_DFF_P_/D; 7 of 14447 endpoints miss

The rows ``tormentil_scan_wire``, ``tormentil_scan_lockups`` and
``tormentil:crossings`` of the pending list now cover nothing, so the scan
check and ``crossings`` fail on them until they are removed.

Not checked:

- The partition was not rebuilt. Its stitch, replayed on its global
  placement with the new script, gives the same ``scan_chains.txt``.
- Flat timing across both levels was not run, so the hold of the hops
  between the partitions' lockup latches and the top's first flops rests on
  the partition's timing view.
- The scan shift simulation of the partition was not run again.
