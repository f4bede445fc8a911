=====================================
Run: first synthesis and LANES choice
=====================================

Both levels were synthesized at 8.0 ns against the slow corner with each
setting of LANES (``make synth LANES=n BUILD=build/lanesn``), and the cells
were counted as sign-off's size check counts them (``signoff run
signoff/rxlink.toml --only size``; the top's own count by the same rule, with
the partition as a black box, because the partition had no views yet).

=====  ==================  ==================  =================  =================
LANES  rxlink synth_cells  rxlink logic_cells  top synth_cells    top logic_cells
=====  ==================  ==================  =================  =================
3      44,703              43,379              44,491             41,917
2      39,514              38,305              39,110             37,521
1      34,532              33,421              33,826             32,396
=====  ==================  ==================  =================  =================

The planned sizes are 24,000 cells for the partition and 26,000 for the top's
own logic. Every setting is above both, and LANES = 1 comes nearest at both
levels, so LANES is set to 1 by the plan's rule. The size limits of the
specification (1.5 times twice the planned size, 72,000 and 78,000) hold at
every setting.

Most of the partition's cells do not scale with LANES. Going from three
multipliers to one saves about 10,000 cells of 43,000. The rest is the weight
unit's multipliers and shifters, the store arbitration with its reservation
registers, and the pipeline registers that delay every beat by 16 cycles.

A setting below 3 leaves the block time as a listed miss. With one
multiplier a butterfly takes three cycles, so each transform takes about
three times as long, and the figure ``block_cycles`` exceeds the 3,200-cycle
limit. The measured figure is in the workload run's record.
