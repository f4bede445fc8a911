=====================================
Runs: block time at one lane
=====================================

The workload run (``signoff run signoff/tormentil.toml --only
lock,design,bench``, test ``workload``, seed 1) gives ``block_cycles``, the
mean time between the ends of a link's blocks, against the specification's
3,200 cycles at LANES = 1. Three attempts were made, each on a branch of its
own, from the frozen RTL of commit 28388f8 (4,733 cycles). Cells are the
synthesis counts (``make synth``, THREADS = 4). Placed slack is the worst
setup slack in ``func`` at the slow corner after placement, as the flow's
placement stage prints it (``make build/tormentil/place.def THREADS=4``).

=======  ========  ============  =============  ============  ============  ============
attempt  commit    block_cycles  rxlink cells   top cells     rxlink place  top place
=======  ========  ============  =============  ============  ============  ============
before   28388f8   4,733         33,171         36,134        +0.143        -0.217
A        92cf0a2   4,321         33,960         36,595        -0.392        -0.590
B        27d7e93   3,449         33,796         36,153        +0.293        +0.108
C        41471f4   3,185         35,142         37,280        -1.473        -0.435
=======  ========  ============  =============  ============  ============  ============

A. Butterflies whose twiddles are whole quarter turns issue in one cycle and
take the turn without the multiplier, so a butterfly of stages 0 to 2 holds
the multiplier for as many cycles as it has other twiddles, and a transform
takes about 600 cycles instead of 711. The schedule is unchanged, so the four
top transforms, J1 and J2 and the normalized pass still follow one another,
and that chain limits it (by the cycle budget in the plan; this attempt was
not traced). The lane selects, decoded from the stage and butterfly in front
of the multipliers, cost the placed setup about 0.5 ns.

B. The top runs two sequences: it transforms block b+1 while the links
finish block b, and sends the raw pass from its S SRAM in two parts; the
links start J3 with the first normalized beat and J1 with the first beat of
part 2. A trace of the workload run (block starts 3,436 to 3,486 cycles
apart) shows the top's S SRAM as the limit: from the end of the normalized
pass that frees an S SRAM, the next block arrives in 512 cycles and its four
transforms take 711 cycles each before that block can start.

C. Both. Block starts are 3,127 to 3,240 cycles apart, 3,165 on average, and
``block_cycles`` is 3,185, under 3,200 by 15 cycles. The trace shows the
same limit as B with shorter transforms: the S SRAM freed at the end of a
normalized pass takes the next block's 512 samples, then its four transforms
(2,724 cycles in all, 681 each), and that block starts when they end, 90 to
135 cycles after the normalized pass before it. The links' chain (J3 about
810, J4 about 670, the correction 262, part 1 waiting for it, J1 about 770,
J2 about 570) runs within that. The lane selects now come from registers
carried down the pipe (commit 41471f4). The placed setup of the partition
came out at -1.473 ns, on a path from a weight SRAM's read register through
about 4 ns of buffered wire to the weight unit, which placement left far
apart; the partition's routed layout has not been judged by sign-off on this
RTL.

On the new outline, ``make ci`` at commit 9d36b76 (THREADS = 4, from a
clean build folder, passed in 1,609 s) gives placed setup +0.450 ns in the
partition and 0.000 ns at the top, and after the ECO stage setup +0.214 ns
and 0.000 ns, hold +0.154 ns and +0.164 ns. The final layouts are at 61.9%
(1,100.16 x 2,150.82 um, 2,366,250 um2) and 61.3% (4,625.28 x 2,748.06 um,
12,710,499 um2): both within the 61 to 63% window and both over their die
goals, which were set for the earlier RTL, so both goals are listed in
signoff/pending.

C is merged. Its margin is small: the top's unit bench shows single gaps
between block starts of up to 3,242 cycles, and the mean alone meets the
limit. A slower transform by 25 cycles breaks it, and the workload run now
fails when ``block_cycles`` is over 3,200.

The trace came from a monitor bound into the bench outside the repository,
printing the top's pass state, its transform start and end and link 0's
sequencer state with their cycle numbers; it is not part of any check.

Outline after the closure flow
==============================

The flow was then brought to time the layout as sign-off does (record
"Flow timing against sign-off timing"), which changed the repairs and so
the measured growth: 1.118 in the partition and 1.121 at the top
(``make floorplan-check`` on the closure build). With those factors and
62%, ``make signoff`` at commit 42367a2 (clean checkout, THREADS = 4)
builds dies of 1,100.16 x 2,135.70 um (2,349,612 um2, 62.0%) and
4,625.28 x 2,717.82 um (12,570,686 um2, 62.1%), both within their goals of
2,350,000 and 12,660,000 um2, which sign-off's goals check passed at both
levels; the two rows left signoff/pending.
