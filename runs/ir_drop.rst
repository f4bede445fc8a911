==================================
Run: static IR drop at both levels
==================================

The whole sign-off of the top failed ``ir`` at 1.07% on VDD and 0.65% on VSS
against the top's 0.6%, worst over the middle of ``u_link2``. The cause was
not the partitions' own TopMetal1 alone. Every TopMetal2 strap of the top ran
east to west, and the top's TopMetal1 straps stopped short of the partition
pins at both ends of the partition row, so a partition's pins met the rings
only through the TopMetal2 straps that cross them and the one strap pair in
each channel. The voltage map showed it: cells in the channels read the same
12 mV 100 um from the south ring as at mid-height, and the strip beside them
read 1 to 2 mV. VSS fared better because one VSS strap happened to cover the
ends of both the strip's straps and the pins along the south edge.

The top grid now follows the partitions' pins. The top's TopMetal1 straps are
spaced like the pins (37.8 um between VSS and VDD) at a pitch of 76.0 um,
which divides the partition pitch, and the middle strap lies on the middle
pin, so every strap is within 2.8 um of its pin. Upright TopMetal2 straps,
24 um wide, lie over these straps and the pins from the strip to 20 um above
the partitions, and join both through TopVia2 along their whole length. The
horizontal TopMetal2 straps remain in the band only. Each channel keeps a VDD
strap of the set and gets a 12 um VSS strap of its own.

Results
=======

Layout of commit 42bcfd6 at the ECO stage, rebuilt with ``make BUILD=build
THREADS=4 -o build/rxlink/views/rxlink.lef -o build/rxlink/views/rxlink_slow.lib
build/tormentil/eco.odb`` (the partition's views held, so that the final
partition stands). Routing stayed clean::

    [INFO DRT-0199]   Number of violations = 0.
    eco: 0 routing rule violations, 0 antenna violations
    worst slack max -0.950

Sign-off figures come from ``signoff run CONFIG -D build=build --only
power,ir``, with ``signoff/rxlink.toml`` and ``signoff/tormentil.toml`` for
the workload, and ``signoff/rxlink_bist.toml`` and
``signoff/tormentil_bist.toml`` for memory BIST::

    workload  0.27058 % (at most 0.6), 3.25 mV at u_link1 (1751.6, 1166.34)
              0.23908 % (at most 0.6), 2.87 mV at u_link2 (2891.6, 1165.92)
    BIST      0.17117 % (at most 0.6), 2.05 mV at u_link2 (2891.6, 1166.34)
              0.15142 % (at most 0.6), 1.82 mV at u_link2 (2891.6, 1165.92)
    note: activity is counted from 72700 to 113600 ns of the run's 223183

A partial run of the partition does not give the top its partition power,
so the top's workload figure comes from a copy of ``signoff/tormentil.toml``
outside the project with ``power.macro_mw.rxlink = 52.54``, the partition's
own workload power. The plain configuration drew 45.9 mW without the
partitions and read 0.10%, which does not count. A whole run of the
partition first gives the top its power without that setting.

=========================  ===========  ===========  ===========  ======
case                       power, mW    VDD          VSS          limit
=========================  ===========  ===========  ===========  ======
top, workload, before      255.5        1.07%        0.65%        0.6%
top, workload, after       256.1        0.271%       0.239%       0.6%
top, memory BIST, after    162.5        0.171%       0.151%       0.6%
partition, workload        52.54        0.035%       0.051%       1.0%
partition, memory BIST     31.57        0.023%       0.041%       1.0%
=========================  ===========  ===========  ===========  ======

The flow's own estimate with the same six sources and the instance powers of
the earlier sign-off (236 mW) gave 1.05% and 0.60% for the old grid and 0.25%
and 0.22% for the new one.

BIST workload
=============

The BIST run of the bench (``test=mbist,seed=2``) also checks the TAP, runs
traffic after a reset and starts a second test, so its power over the whole
run understates the test. The BIST configurations of these runs counted
activity only from 72.7 to 113.6 us, inside the first test, whose engines'
``run`` rises at 72.63 us and whose DONE rises at 113.67 us in an RTL run of
the bench. The top counted each partition with the partition's own BIST
power (``power.macro_mw``), 31.57 mW on the layout of commit 42bcfd6 and
30.55 mW on that of commit 98472a0, typed in by hand. Both now come from
the runs, as the last section describes. The partition's run is that of ``u_link0`` in the
top's bench, and every link runs the same test in the same cycles.

Final layouts
=============

On the layouts of commit 98472a0, which the whole sign-off of both levels
judged, the workload figures come from those whole runs and the BIST figures
from ``--only power,ir`` runs of the BIST configurations, with the top
drawing each partition at 30.55 mW, the partition's own BIST power on that
layout::

    tormentil, workload   0.26542 % (at most 0.6), 3.18 mV at u_link1 (1751.6, 1166.34)
                          0.23375 % (at most 0.6), 2.81 mV at u_link2 (2891.6, 1165.92)
    tormentil, BIST       0.16667 % (at most 0.6), 2 mV at u_link2 (2891.6, 1166.34)
                          0.1475 % (at most 0.6), 1.77 mV at u_link2 (2891.6, 1165.92)
    rxlink, BIST          0.03475 % (at most 1), 0.417 mV at clkbuf_7_0_0_clk (924.917, 522.092)
                          0.020167 % (at most 1), 0.242 mV at clkbuf_8_15__f_clk (358.32, 1939.53)

=========================  ===========  ===========  ===========  ======
case                       power, mW    VDD          VSS          limit
=========================  ===========  ===========  ===========  ======
top, workload              251.6        0.265%       0.234%       0.6%
top, memory BIST           159.2        0.167%       0.148%       0.6%
partition, workload        51.0         0.042%       0.021%       1.0%
partition, memory BIST     30.55        0.035%       0.020%       1.0%
=========================  ===========  ===========  ===========  ======

Window and partition power from their runs
==========================================

Both figures that the BIST runs took by hand now come from the runs that
produce them, at commit 4119759. The bench's ``mbist`` run prints the time
of the TAP update that starts its first test (``mbist_start_ns``) and of the
last status capture that still shows the test running (``mbist_end_ns``).
Both BIST configurations name these figures as ``from_ns`` and ``to_ns``,
so every power run counts activity over the test as that run saw it. The
partition's BIST power reaches the top through
``signoff/rxlink_bist_power.toml``, which ``scripts/bist_power.py`` writes
from the partition's BIST power report. ``make signoff`` runs it between
the two BIST runs, and it stops on a report that is missing, cannot be read
or holds no passed power check (``tests/cases/bist_power/run.sh``, all three
cases refused)::

    bist power: the power check in tests/cases/bist_power/failed_power.json ended 'fail', not pass
    bist power: /tmp/tmp.4eGLpM6Yqm/none.json is missing; run the partition's BIST power run first
    bist power: /tmp/tmp.4eGLpM6Yqm/cut.json cannot be read: Expecting property name enclosed in double quotes: line 8 column 1 (char 120)

On the layouts of commit 98472a0 (the same DEF as the typed figures) the
three steps ran as ``make signoff`` orders them, with ``-D
build=/var/cache/tormentil/build --only power,ir`` and the outputs in this
branch's own build folder::

    rxlink_bist     note: activity is counted from 72433 to 113783 ns of the run's 223683
                    figures: power_mw=30.175
    bist power: rxlink draws 30.175 mW under memory BIST, written to signoff/rxlink_bist_power.toml
    tormentil_bist  note: activity is counted from 72533 to 113283 ns of the run's 223183
                    drop/VDD 0.16483 % (at most 0.6), 1.98 mV at u_link2 (2891.6, 1166.34)
                    drop/VSS 0.14592 % (at most 0.6), 1.75 mV at u_link2 (2891.6, 1165.92)

=========================  ======================  ===========  ===========  ===========
case                       window, ns              power, mW    VDD          VSS
=========================  ======================  ===========  ===========  ===========
partition, typed           72,700 to 113,600       30.55        0.035%       0.020%
partition, from its run    72,433 to 113,783       30.18        0.035%       0.020%
top, typed                 72,700 to 113,600       159.2        0.167%       0.148%
top, from its run          72,533 to 113,283       157.5        0.165%       0.146%
=========================  ======================  ===========  ===========  ===========

The typed window lay inside the engines' run of an RTL run, and both ends of
the new one lie a few dozen cycles outside it: the test starts about 25
cycles after the TAP update, once HOLD has settled, and DONE reaches the TAP
through a synchronizer. The partition's window is 1.1% longer, and its
power 1.2% lower, than with the typed window. The top's netlist finishes
the test in 5,181 cycles against 5,256 in the RTL, so the typed window ran
about 300 ns past the top's test, while the new one ends with it. The top
draws each partition at 30.18 mW instead of 30.55 mW. Every drop moved by
less than 0.002 points, against limits of 0.6% and 1.0%.

Open points
===========

- DRC was not run on the layout of commit 42bcfd6. The whole sign-off of
  both levels later ran it on the layouts of commit 98472a0, with the same
  grid, and passed.
- Only ``--only power,ir`` was run for the figures above. The whole
  sign-off was not repeated after the bench change, whose new lines are two
  figures in the ``mbist`` run.
- The committed ``signoff/rxlink_bist_power.toml`` holds the partition's
  power on the layouts of commit 98472a0. A new partition layout moves it
  at the next ``make signoff``, and the changed file is then committed with
  that run's record.
