049: time and memory of CI, one sign-off and the layouts
========================================================

The release build of run 048 had no lanes of its own, and CI had never been
timed on an idle machine. Before the release build got its lanes, we timed
CI alone, one sign-off and one layout of each kind on this machine (15 cores,
47 GiB), and set the release build's pool sizes from the figures.

CI on an idle machine
---------------------

A fresh clone of commit 4d3163c (the scripts of run 048's commit 5349f52),
with CI=true and no HOME, on a machine with nothing else running::

    30 passed, 0 failed
    wall 1243.08 s maxrss 2938660 KB

So CI missed its 20-minute aim by 43 s even alone. The lanes took:

=========================================  ======
Lane                                       Time
=========================================  ======
first steps (model, ECO tool, sources)     73 s
releases 1.2 to 1.5, bench checks          712 s
release 1.6 with mutants and coverage      983 s
release 1.7 with mutants and coverage      1,165 s
flow lane                                  about 700 s
=========================================  ======

Inside release 1.7's function run the checks ran side by side on its three
jobs: bench 576 s, coverage 582 s and mutants 1,162 s. Each compiles its own
simulation model first, and the mutants' runs themselves took about 7 of
their 19 minutes, after the model and before the proofs of the equivalent
mutants. Release 1.6's run looked the same (bench 449 s, coverage 456 s,
mutants 981 s). The mutants of the two configurations therefore got lanes of
their own, beside their bench and coverage.

One sign-off
------------

``signoff run signoff/pda_eco2.toml -j 4`` on release 1.6's layout from run
048's build, through flow/step.py, which sums the resident memory of the
step's whole process tree every 2 seconds. The sum counts pages that several
processes share more than once, so the peak is an upper bound. The first 17
minutes had two layouts beside it (below)::

    PASS  signoff-1.6: 53.8 min, peak 11.9 GiB, 4.1 cores, exit 0
    SIGNOFF PASS pda_eco2: 32 passed; not applicable: rebuilt, levels

Its figures equal run 042's (setup +0.640 ns, hold +0.077 ns, 34.364 mW).
The command's own process held about 4.2 GiB, and the DRC decks 1 to 1.6 GiB
each. Five of these at once need about 60 GiB, which is why run 048 ran out
of memory.

Layouts
-------

A scratch build of commit 5f9a10f, two layouts side by side, each step
through flow/step.py. The cores are the step's CPU time over its wall time::

    PASS  floorplan-1.2: 0.4 min, peak 0.3 GiB, 1.2 cores
    PASS  layout-1.5:    9.8 min, peak 4.0 GiB, 2.2 cores    (full layout with spares)
    PASS  layout-1.6:    1.6 min, peak 1.0 GiB, 14.3 cores   (metal fix; 1.2 cores, see below)
    PASS  layout-1.2:   14.6 min, peak 3.8 GiB, 1.8 cores    (full layout)
    PASS  layout-1.3:    2.1 min, peak 1.9 GiB, 13.7 cores   (ECO on a routed database; 1.6 cores)

All four final DEFs have their released digests (47f6979aa26e, a98eb82afbdc,
09cb6f32e49e, ecbf4ab5f48b), so the renamed stamps change nothing. A full
layout spends most of its time in single-threaded stages. The 14 cores of
the two short steps were a fault of the step runner: each was the last
command of a shell that had run the layout before it, so it took over that
shell's count of its children's CPU time. Less the earlier step's, the metal
fix took 116 s of CPU in 99 s (1.2 cores) and the ECO 209 s in 129 s (1.6
cores). flow/step.py now counts only the increase. The grade's layouts were
not timed here; in run 048 release 1.4 took 13 minutes and release 1.7 33,
26 of them in its trunk stage.

Pool sizes
----------

From these figures the release build runs at most three sign-offs with
``-j 4`` (36 GiB, 12 cores) and two layouts (8 GiB, about 4 cores) at once.
That leaves about 3 GiB for CI while layouts run, which happens only in the
build's first hour, and 11 GiB after. A sign-off reaches its DRC decks, its
largest phase, about 35 minutes after it starts. A step also waits until its peak is free before it starts
(``SIGNOFF_GIB``, ``LAYOUT_GIB``). The critical path is release 1.5's layout,
release 1.6's metal fix, release 1.7's layout and its sign-off, so these
take free slots first.

Not measured: CI's own peak memory (the largest single process took 2.9 GB;
its process tree was measured beside the release build, run 052), and a
sign-off with other ``-j`` values.
