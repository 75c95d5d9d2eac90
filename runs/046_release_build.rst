046: release build of releases 1.2 to 1.6 from a clean checkout
===============================================================

A clean checkout of commit f06d786, with build/ linked to an empty folder,
ran ``make signoff SIGNOFF_CORES=8``, then ``signoff run
signoff/pda_eco2.toml --release``, then ``make handoff`` for releases 1.6,
1.5, 1.3 and 1.2, ``make pda_150-handoff``, ``make handoff-pins``,
``make handoff-pins-fault`` and ``make handoff-compare``. The machine also
ran release 1.7's layout and sign-off (runs 044 and 045) and a CI run beside
it, so the times are longer than on an idle machine.

``make signoff`` passed in 10,040 s (167 minutes). Every release rebuilt to
its DEF digest, and a changed copy of each failed the check::

    PASS build/pda/final/pda.def 47f6979aa26e
    PASS build/eco1/final/pda.def a98eb82afbdc
    PASS build/pda_150/final/pda.def 67b85645d6a9
    PASS build/pda_spare/final/pda.def 09cb6f32e49e
    PASS build/eco2/final/pda.def ecbf4ab5f48b

The sign-off and the own checks of each release::

    SIGNOFF PASS pda: 30 passed; not applicable: frozen, rebuilt, levels, faults        own checks 8 passed
    SIGNOFF PASS pda_eco1: 32 passed; not applicable: rebuilt, levels                   own checks 8 passed
    SIGNOFF PASS pda_150: 31 passed; not applicable: rebuilt, levels, faults            own checks 8 passed
    SIGNOFF PASS pda_spare: 31 passed; not applicable: rebuilt, levels, faults          own checks 9 passed
    SIGNOFF PASS pda_eco2: 32 passed; not applicable: rebuilt, levels                   own checks 9 passed

Release 1.6's own checks include the spare check with the fix's used spares.
Its masks are Metal1 to Metal5 and Via1 to Via4 (9 layers, none below
Metal1), and the mask comparison failed on the copy with one cell moved. The
forced-upset test passed on release 1.6's RTL (6 scenarios), caught all six
hand-made mutants, passed on the mapped and final netlists, and failed as it
must on release 1.5's RTL and final netlist. ``signoff run
signoff/pda_eco2.toml --release`` on the same build ended ``SIGNOFF PASS
pda_eco2: 32 passed`` with its record.

Every figure of every report equals that of the working build's sign-off of
the same layouts (runs 040 and 042): setup +0.710, +0.709, +0.018, +0.640
and +0.640 ns and hold +0.078, +0.078, +0.086, +0.077 and +0.077 ns for
releases 1.2 to 1.6, power 34.4 mW for releases 1.5 and 1.6. Only the
simulators' wall times differ. The utilization figures are those of run
043's method: 52.5% for releases 1.2 and 1.3, 52.7% for release 1.4, 53.3%
for releases 1.5 and 1.6.

Hand-off
--------

The five hand-offs took 5.5 minutes and each read back. Their LEF, DEF,
netlists, Liberty models and SDC have the digests of the hand-offs written in
the working build (run 043 for release 1.6). The SPEF files differ only by
their ``*DATE`` line, and each GDS differs in 1,506 bytes at the same length,
starting in the library's date fields. Release 1.6's netlist, SPEF and SDC
timed alone give setup 0.640 ns and hold 0.273 ns at the slow corner and
hold 0.074 ns at the fast corner. ``make handoff-pins`` found the LEFs of
releases 1.4, 1.5 and 1.6 equal to release 1.3's in size and pins (95 pins,
0 differences each) and failed on the copy with clk_core moved by a site.
``make handoff-compare`` listed 4 of the 366 arcs moved by more than 1 ps
from release 1.5 to release 1.6 at each corner, at most 10 ps, as in run
043.
