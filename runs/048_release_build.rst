048: release build of releases 1.2 to 1.7 from a clean checkout
===============================================================

A clean checkout of commit 5349f52, with build/ linked to an empty folder on
a machine whose caches were empty, ran ``make signoff SIGNOFF_CORES=8``.
Its recipe was stopped after release 1.3's sign-off, and its remaining steps
were run as separate calls of make side by side (below), then ``signoff run
signoff/pda_150_spare.toml --release``. The hand-offs were not rebuilt in
this run.

Digests
-------

``make release-digests`` rebuilt every release from synthesis, release 1.7
by its own run of make from release 1.6's sources, in 75 minutes. Every
final DEF has its signed-off digest, and a changed copy of each failed the
check::

    PASS build/pda/final/pda.def 47f6979aa26e
    PASS build/eco1/final/pda.def a98eb82afbdc
    PASS build/pda_150/final/pda.def 67b85645d6a9
    PASS build/pda_spare/final/pda.def 09cb6f32e49e
    PASS build/eco2/final/pda.def ecbf4ab5f48b
    PASS build/pda_150_spare/final/pda.def b55c15d6b36d

So the trunk stage's switch and notch fill of release 1.7 leave releases
1.2 to 1.6 unchanged.

Sign-off
--------

The sign-off and the own checks of each release::

    SIGNOFF PASS pda: 30 passed; not applicable: frozen, rebuilt, levels, faults        own checks 8 passed
    SIGNOFF PASS pda_eco1: 32 passed; not applicable: rebuilt, levels                   own checks 8 passed
    SIGNOFF PASS pda_150: 31 passed; not applicable: rebuilt, levels, faults            own checks 8 passed
    SIGNOFF PASS pda_spare: 31 passed; not applicable: rebuilt, levels, faults          own checks 9 passed
    SIGNOFF PASS pda_eco2: 32 passed; not applicable: rebuilt, levels                   own checks 9 passed
    SIGNOFF PASS pda_150_spare: 32 passed; not applicable: rebuilt, levels              own checks 9 passed

and for release 1.7 with ``--release`` on the same build::

    SIGNOFF PASS pda_150_spare: 32 passed; not applicable: rebuilt, levels

The setup, hold and power figures equal those of the working build's
sign-offs of the same layouts (run 046 for releases 1.2 and 1.3, runs 037,
042 and 047 for releases 1.4, 1.6 and 1.7): setup +0.710, +0.709, +0.018,
+0.640 and +0.002 ns and hold +0.078, +0.078, +0.086, +0.077 and +0.083 ns
for releases 1.2, 1.3, 1.4, 1.6 and 1.7, power 36.1 mW for release 1.4,
34.4 mW for release 1.6 and 38.6 mW for release 1.7.

Release 1.6's masks are Metal1 to Metal5 and Via1 to Via4 (9 layers, none
below Metal1), and the mask comparison failed on the copy with one cell
moved. The forced-upset test passed on release 1.6's RTL (6 scenarios),
caught all six hand-made mutants, passed on the mapped and final netlists,
and failed as it must on release 1.5's RTL and final netlist. On release 1.7 it
passed at 6.666 ns on the RTL, the synthesized netlist and the final netlist
(6 of 6 each), and its six mutants were all caught. Release 1.7's own checks
include the spare check.

Release 1.5's line is that of its second run (4,491 s with ``-j 3``); its
setup +0.640 ns and hold +0.077 ns equal run 040's. The analysis run of
release 1.4 on the kit's cell Liberty ended ``SIGNOFF OPEN
pda_150_kit_liberty (not signed off): 30 passed; open: slack``, setup
-0.0067 ns as in run 038, the miss listed in signoff/pending.


How the run went
----------------

``make signoff`` started at 00:32. The digests and their faults were done
after 75 minutes, release 1.2's sign-off took 50 minutes (beside the
``--release`` run) and release 1.3's 47 minutes, 45 of them in its DRC
check. At that pace the recipe's five remaining sign-offs would have run
past the time left, so the recipe was stopped during release 1.3's own
checks, which ran to their end, and its remaining steps were started as
separate calls of make with the same targets: ``make GRADE=pda_150
signoff-grade``, ``make GRADE=pda_spare signoff-spare``, ``make
eco2-signoff`` and ``make pda_150_spare-frozen-start`` followed by ``make
pda_150_spare-signoff-grade-spare``, each with ``SIGNOFF_CORES=4``, and
``signoff run signoff/analysis/pda_150_kit_liberty.toml -j 2``, all side by
side.

Two things went wrong in doing so, and both are recorded here:

- The first call of ``make pda_150_spare-frozen-start`` checked release
  1.2's floorplan stamp at the same moment as ``make eco2-signoff``; one make
  removed the other's temporary stamp file, and the first stopped with an
  error after 5 seconds. That is the hazard of two makes on one build folder.
  The stamp itself was intact and every final DEF still had its digest; the
  call was made again once the other make had passed its prerequisites.
- With five sign-offs at once the machine ran out of its 47 GB, and the
  kernel killed release 1.5's sign-off after its routing check (2,151 s).
  Its DRC processes were stopped, its own checks ran to their end (9
  passed), and its sign-off was run again alone with ``-j 3``
  (``signoff run signoff/pda_spare.toml``) once the others had freed memory.

Two CI runs in fresh clones ran beside the build (below). The times are
therefore longer than on an idle machine, and the sum of the steps is not
the recipe's time.

CI
--

``env -u HOME CI=true bash .ci/run`` in a fresh clone of commit 5349f52 on
this machine, beside the release build: 30 passed, 0 failed in 1,378 s and,
in a second fresh clone later, in 1,418 s; a third, beside three of the
sign-offs only, in 1,217 s. The longest lane is release 1.7's function
checks with mutants (1,151 s in the third run, 721 s in run 046's
measurement on the earlier machine). The 20-minute aim was met on the
earlier machine and is missed by 17 s here with the sign-offs beside it; no
run on an idle machine was made.

