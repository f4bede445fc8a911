===============================
Run: top band at three lanes
===============================

The top was routed at LANES = 3 on the first floorplan, with the
partition's abstract once as the router wrote it (A) and once with Metal1
to Metal5 blocked over the whole partition (B).

=====================================  ================  ================
figure                                 A                 B
=====================================  ================  ================
setup after the tree, ns               +0.119            +0.103
setup at global route, ns              -3.840            -4.257
setup after repair at global route     -2.797            -1.416
overflow, tracks                       20,230, peak      26,340, peak
                                       191%              310%
detailed route                         421 violations    59,166 after
                                       after 23 min      3 passes, stopped
=====================================  ================  ================

The worst path at global route, ``u_bcast.u_recip.sum``, was a detour
around congestion. The congestion sits in the band under and around
``u_smem0`` and ``u_smem1``, between the S SRAMs and the partitions, where
every broadcast and status wire of four links has to pass. Abstract A left
about a quarter of Metal5 open over the partitions, and the router used
those gaps. Blocking them (B) is correct and leaves the band as the only
way, so the band must grow.

379 of A's 421 violations were TopVia1 cut spacing and cut shorts on VDD and
VSS at the SRAM grids, already present after the power grid stage. They
come from the SRAM grid's connection between Metal5 and TopMetal1.

An estimate of static IR drop at placement gave 2.0% on VDD at the top
against its 0.6% share, at buffers just east of the keep-out, where the grid
is cut.
