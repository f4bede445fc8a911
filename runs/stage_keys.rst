===========================================
Run: stage keys by content, second checkout
===========================================

Until commit 1066694 a stage's key hashed the output of ``sha256sum`` over
its input files, which prints each file's name beside its hash. Names inside
the build folder start with ``$(BUILD)``, so a build folder given under
another name (``make BUILD=/var/cache/...``) changed every key and ran every
stage again, although the inputs were the same. The hand-off manifest was
rebuilt by file dates, so a fresh clone, whose scripts are all newer than the
build folder, wrote it again.

From commit 1066694 on, each input is hashed by its content alone
(``sha256sum < file``), the list of inputs and the command are written with
``$(BUILD)/`` replaced by a fixed word, and the hand-off manifest has a key
of its own (``build/handoff.key``) in place of file dates.

Runs
====

1. A clone of commit bd052af at one path, with ``build`` a link to an empty
   folder, ran ``make gds views THREADS=4``: both levels from synthesis to
   GDS and views, every key reported as changed, in 4 min 57 s. The
   routed DEF files, the top's synthesized netlist and the partition's slow
   Liberty are byte for byte those of release 1.1's record run (commit
   42b63fd, built in another folder at another path). The GDS files have
   the same size and differ in 16-byte runs at the head of the library and
   of each structure, where GDS keeps its dates; their geometry was not
   compared.
2. A second clone of the same commit at another path, with ``build`` a link
   to that same folder, ran ``make gds views THREADS=4``: it printed
   nothing, ran no stage and rewrote no key, in 3.8 s.
3. The same clone with ``make gds views THREADS=4
   BUILD=/var/cache/tormentil/rel12``, the build folder named by its own
   absolute path: again nothing ran.

Not checked
===========

A change of the thread count still changes the synthesis key, since the
synthesis command holds it, and layout results are repeatable only at a
fixed thread count. The sign-off runs and the own checks after them are
not keyed and run again at every ``make signoff``.
