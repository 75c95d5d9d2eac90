037: release 1.4, the 150 MHz grade, from a clean checkout
==========================================================

Run 037 is the build of release 1.4: a clean checkout of commit a51d51e
beside the locked files, with build/ a link to an empty cache folder.
``make signoff SIGNOFF_CORES=8`` took 81 minutes. It rebuilt release 1.2's
flow, release 1.3's ECO and the grade's layout from synthesis, and the two
releases came out with their signed-off digests, although the floorplan and
clock stages now carry the grade's switches::

    PASS build/pda/final/pda.def 47f6979aa26e
    PASS build/eco1/final/pda.def a98eb82afbdc
    SIGNOFF PASS pda: 30 passed; not applicable: frozen, rebuilt, levels, faults
    8 passed, 0 failed
    SIGNOFF PASS pda_eco1: 32 passed; not applicable: rebuilt, levels
    8 passed, 0 failed
    SIGNOFF PASS pda_150: 31 passed; not applicable: rebuilt, levels, faults
    8 passed, 0 failed

(the "8 passed" lines are each level's own checks). The grade's final DEF
has run 035's digest (67b85645d6a9), and its sign-off compared its figures
with run 035's record (``record 21 of 21 items passed``). The figures are
therefore those of record 035.

``make pda_150-handoff``, ``make handoff`` and ``make handoff RELEASE=1.2``
wrote the three sets of views in about 3 minutes. The grade's netlist and
LEF have the same digests as in run 035, ``make handoff-pins`` found its LEF
equal to release 1.3's in size and pins (95 pins, 0 differences), and
``make handoff-compare`` listed the same arcs as before, 287 of 366 moved by
more than 1 ps at the slow corner from release 1.3 to the grade (integration
notes, section "Release 1.4: the 150 MHz grade").

``signoff run signoff/pda_150.toml --release -j 8`` on the same build ended,
in 12 minutes::

    SIGNOFF PASS pda_150: 31 passed; not applicable: rebuilt, levels, faults

signoff/pending is empty, so the grade is signed off as release 1.4.

The picture doc/img/pda_150.png is this build's grade layout. The density
rules of the DRC deck, ATPG and chip-level checks with the views were not
run.
