057: the release build of releases 1.6 and 1.7 as one command
=============================================================

A clean clone of commit c484214 (the layouts of run 056 and their sign-off
record), with build/ linked to an empty folder, ran ``make signoff`` from
02:37 to 03:40 UTC: 10 of 10 steps passed in 63 minutes, the command's exit
status 0 (build/steps/summary.txt)::

    verdict  step               start (UTC)          end (UTC)               min   GiB cores
    PASS     sources            2026-12-26 02:37:18  2026-12-26 02:37:22     0.1   0.0   0.8
    PASS     floorplan-1.2      2026-12-26 02:37:23  2026-12-26 02:37:43     0.3   0.3   1.1
    PASS     layout-1.6         2026-12-26 02:37:43  2026-12-26 02:49:45    12.0   4.1   1.7
    PASS     layout-1.7         2026-12-26 02:37:43  2026-12-26 02:47:44    10.0   4.0   2.0
    PASS     digests            2026-12-26 02:49:45  2026-12-26 02:49:49     0.1   0.0   0.8
    PASS     signoff-1.6        2026-12-26 02:49:45  2026-12-26 03:34:15    44.5   8.8   3.1
    PASS     signoff-1.7        2026-12-26 02:47:45  2026-12-26 03:39:04    51.3  10.4   3.0
    PASS     handoff-1.6        2026-12-26 03:34:15  2026-12-26 03:36:08     1.9   2.0   3.3
    PASS     handoff-1.7        2026-12-26 03:39:04  2026-12-26 03:40:16     1.2   2.1   4.0
    PASS     handoff-checks     2026-12-26 03:40:17  2026-12-26 03:40:21     0.1   0.0   0.8

Digests: both final DEFs at b72b6a7db33a (release 1.6) and eef79fba2024
(release 1.7), and each changed copy failed.

Sign-offs, with ``--release``::

    SIGNOFF PASS pda_eco2: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS pda_150_spare: 32 passed; not applicable: rebuilt, levels

The record check passed 21 of 21 items on each, against the figures of run
056. Own checks, 9 of 9 passed with none open on each release, as in run
056 (clock layers 100.00% of 314 and 290 nets, insertion 2.580 and 2.566
ns, skew 0.323 and 0.544 ns). The forced-upset test passed on each
release's RTL, synthesized and final netlist (6 scenarios each) and caught
every mutant of the guard (0 survived); release 1.6's step also ran it on
release 1.5's RTL, where it failed as it must (5 of 5 upsets, 1 control
passing).

Hand-offs: both written into build/handoff and build/handoff-pda_150_spare
and read back. Timed alone, the netlist, SPEF and hand-off SDC give in func
at the slow, typical and fast corners::

    release 1.6  setup 0.448, 2.038, 2.832 ns   hold 0.251, 0.142, 0.072 ns
    release 1.7  setup 0.023, 1.313, 2.033 ns   hold 0.242, 0.142, 0.068 ns

The SRAM hold reports pass (worst 0.072 and 0.068 ns at the fast corner,
0.251 and 0.242 ns at the slow one) and fail with 0.5 ns more hold asked.
Release 1.7's abstract against release 1.6's: 95 pins, 0 differences; the
copy with clk_core moved gives 1 difference and fails. ``make
handoff-compare`` from release 1.6 to 1.7: 366 arcs, 281 moved by more than
1 ps, none in one model only.

CI
--

A fresh clone of commit c484214 with an empty HOME and only PATH, PDK_ROOT
and CI set ran ``bash .ci/run`` from 02:59 UTC beside the release build:
31 passed, 0 failed, in 960 s.

A fresh clone of commit 24124fb (documents and run records only after
c484214), the same way from 03:46 UTC beside two trunk-stage runs in the
working build: 31 passed, 0 failed, in 558 s.
