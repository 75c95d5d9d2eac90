059: the release build of releases 1.6 and 1.7 with the middle SRAMs apart
==========================================================================

A clean clone of commit 5f00ba3 (the layouts and --record sign-off figures
of run 058), with build/ linked to an empty folder, ran ``make signoff``
from 16:03 to 16:41 UTC: 10 of 10 steps passed in 38.5 minutes, the
command's exit status 0 (build/steps/summary.txt)::

    verdict  step               start (UTC)          end (UTC)               min   GiB cores
    PASS     sources            2026-12-26 16:03:01  2026-12-26 16:03:03     0.0   0.0   1.0
    PASS     floorplan-1.2      2026-12-26 16:03:03  2026-12-26 16:03:11     0.1   0.2   1.2
    PASS     layout-1.6         2026-12-26 16:03:11  2026-12-26 16:08:23     5.2   4.0   2.0
    PASS     layout-1.7         2026-12-26 16:03:11  2026-12-26 16:10:03     6.9   4.0   1.9
    PASS     digests            2026-12-26 16:10:03  2026-12-26 16:10:05     0.0   0.0   0.5
    PASS     signoff-1.6        2026-12-26 16:08:23  2026-12-26 16:33:01    24.6   9.4   2.9
    PASS     signoff-1.7        2026-12-26 16:10:03  2026-12-26 16:40:29    30.4  10.0   2.7
    PASS     handoff-1.6        2026-12-26 16:33:01  2026-12-26 16:34:10     1.1   1.9   3.7
    PASS     handoff-1.7        2026-12-26 16:40:29  2026-12-26 16:41:26     0.9   2.1   4.1
    PASS     handoff-checks     2026-12-26 16:41:26  2026-12-26 16:41:30     0.1   0.0   0.5

Digests: both final DEFs at 999f82ab166f (release 1.6) and 054faa817bb3
(release 1.7), and each changed copy failed.

Sign-offs, with ``--release``::

    SIGNOFF PASS pda_eco2: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS pda_150_spare: 32 passed; not applicable: rebuilt, levels

The record check passed 21 of 21 items on each, against the figures of run
058. The drc check notes on both that the kit's extra rules were not run,
since this is a release of over 10,000 cells; run 058's ``--record``
sign-offs of the same layouts ran them. Own checks, 10 of 10 passed with
none open on each release, as in run 058 (clock layers 100.00% of 285 and
300 nets, insertion 2.370 and 2.523 ns, skew 0.290 and 0.472 ns; macro_gaps
2 pairs within 20 um, gap 3.78 um, no marker of the kit's main deck or
extra rules between them). The forced-upset test passed on each release's
RTL, synthesized and final netlist (6 scenarios each) and caught every
mutant of the guard (0 survived); release 1.6's step also ran it on release
1.5's RTL, where it failed as it must (5 of 5 upsets, 1 control passing).

Hand-offs: both written into build/handoff and build/handoff-pda_150_spare
and read back. Timed alone, the netlist, SPEF and hand-off SDC give in func
at the slow, typical and fast corners::

    release 1.6  setup 0.650, 2.079, 2.861 ns   hold 0.255, 0.156, 0.086 ns
    release 1.7  setup 0.021, 1.322, 2.053 ns   hold 0.277, 0.151, 0.072 ns

The SRAM hold reports pass (worst 0.086 and 0.073 ns at the fast corner,
0.255 and 0.277 ns at the slow one) and fail with 0.5 ns more hold asked.
Release 1.7's abstract against release 1.6's: 95 pins, 0 differences; the
copy with clk_core moved gives 1 difference and fails. ``make
handoff-compare`` from release 1.6 to 1.7: 366 arcs, 303 moved by more than
1 ps at the slow corner, none in one model only.

CI
--

A fresh clone of commit 5f00ba3 with an empty HOME and only PATH, PDK_ROOT
and CI set ran ``bash .ci/run`` from 16:10 UTC beside the release build:
31 passed, 0 failed, in 481 s.

A fresh clone of commit 46edd12 (after 5f00ba3 only documents, run records
and the GDS that release 1.3's own checks read, a target outside CI), the
same way on an otherwise idle machine: 31 passed, 0 failed, in 339 s.
