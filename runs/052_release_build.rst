052: release build in lanes, releases 1.2 to 1.7
================================================

A clean checkout of commit f918fbc, with build/ linked to an empty folder,
ran ``make signoff`` as one command from 08:04 to 12:00 UTC, the first
release build in lanes of one make (run 049 gives the pool sizes: three
sign-offs with ``-j 4``, two layouts). Every step's log, time and peak
memory are in build/steps, and the recipe ends on the table of
flow/steps.py. CI ran beside it for its first 28 minutes.

The command ended as it must when a step fails: make exited with status 2 after 3 h 56 min, with 19 of its 24 steps passed, two failed and three not run. The sign-offs of
releases 1.4 and 1.5 started at 08:17 and 08:13, once their layouts were
done, but their [frozen] tables start from release 1.3's final DEF, which
the recipe did not list as their prerequisite and which was written only at
08:35. Both failed that one check at its start::

    ERROR frozen       0 of 1 items passed, 0 s
            error run: frozen.start: there is no file build/eco1/final/pda.def
    SIGNOFF FAIL pda_spare (not signed off): 30 passed; failed: frozen; not applicable: rebuilt, levels, faults

Every other check of both passed, with their own checks (8 and 9 passed),
and their hand-offs and the hand-off checks did not run. Commit cdf6e80
adds release 1.3's layout to the prerequisites of both (and of the analysis
run, which has the same table). The two sign-offs and their hand-offs were
run again through the same step runner into build/steps-rerun, release
1.5's from 09:46 in a slot of its own and release 1.4's in the build's own
pool of slots, while the build was finishing, and the hand-off checks after
it (below). So the one command did not pass, and the recipe's fixed form
has not yet run whole.

Steps
-----

The recipe's table (build/steps/summary.txt)::

    verdict  step               start (UTC)          end (UTC)               min   GiB cores wait min
    PASS     sources            2026-12-25 08:04:07  2026-12-25 08:04:09     0.0   0.0   1.0      0.0
    PASS     floorplan-1.2      2026-12-25 08:04:09  2026-12-25 08:04:21     0.2   0.3   1.2      0.0
    PASS     layout-1.2         2026-12-25 08:14:31  2026-12-25 08:30:20    15.8   3.8   1.4     10.2
    PASS     layout-1.3         2026-12-25 08:30:20  2026-12-25 08:35:33     5.2   1.9   1.1      0.0
    PASS     layout-1.4         2026-12-25 08:04:21  2026-12-25 08:17:43    13.3   3.8   1.7      0.0
    PASS     layout-1.5         2026-12-25 08:04:21  2026-12-25 08:13:23     9.0   4.0   1.8      0.0
    PASS     layout-1.6         2026-12-25 08:13:24  2026-12-25 08:14:30     1.1   1.0   1.1      0.0
    PASS     layout-1.7         2026-12-25 08:17:52  2026-12-25 08:52:57    35.1   4.0   1.2      3.3
    PASS     frozen-1.7         2026-12-25 08:14:30  2026-12-25 08:14:32     0.0   0.0   1.0      0.0
    PASS     digests            2026-12-25 08:52:58  2026-12-25 08:53:04     0.1   0.0   0.7      0.0
    PASS     signoff-1.2        2026-12-25 09:26:31  2026-12-25 10:48:46    82.2  12.1   3.3     56.2
    PASS     signoff-1.3        2026-12-25 09:36:34  2026-12-25 11:06:50    90.3  10.7   3.2     61.0
    FAIL     signoff-1.4        2026-12-25 08:17:43  2026-12-25 09:36:32    78.8  11.1   3.0      0.0
    FAIL     signoff-1.5        2026-12-25 08:13:24  2026-12-25 09:26:29    73.1  11.2   3.2      0.0
    PASS     signoff-1.6        2026-12-25 08:14:30  2026-12-25 09:09:12    54.7  10.2   2.7      0.0
    PASS     signoff-1.7        2026-12-25 09:09:18  2026-12-25 10:25:53    76.6   9.3   2.6     16.3
    PASS     kit-liberty-1.4    2026-12-25 10:48:54  2026-12-25 12:00:18    71.4  13.2   4.0    151.2
    PASS     handoff-1.2        2026-12-25 10:48:46  2026-12-25 10:51:01     2.2   1.8   2.9      0.0
    PASS     handoff-1.3        2026-12-25 11:06:50  2026-12-25 11:08:29     1.6   1.9   3.4      0.0
    NOT RUN  handoff-1.4
    NOT RUN  handoff-1.5
    PASS     handoff-1.6        2026-12-25 09:09:13  2026-12-25 09:11:03     1.9   2.1   3.2      0.0
    PASS     handoff-1.7        2026-12-25 10:25:54  2026-12-25 10:28:46     2.9   2.1   2.8      0.0
    NOT RUN  handoff-checks
    19 of 24 steps passed

The re-runs (build/steps-rerun)::

    verdict  step               start (UTC)          end (UTC)               min   GiB cores wait min
    PASS     signoff-1.5        2026-12-25 09:46:14  2026-12-25 11:12:26    86.2  11.2   3.2      0.0
    PASS     handoff-1.5        2026-12-25 11:12:26  2026-12-25 11:14:51     2.4   2.1     -      0.0
    PASS     signoff-1.4        2026-12-25 10:25:55  2026-12-25 11:47:59    82.1  13.2   3.4     39.7
    PASS     handoff-1.4        2026-12-25 11:48:00  2026-12-25 11:50:13     2.2   1.9     -      0.0
    PASS     handoff-checks     2026-12-25 11:55:18  2026-12-25 11:55:30     0.2   0.0   0.9      0.0
    5 of 5 steps passed

Layouts took 49 minutes from the first step to release 1.7's final DEF,
on the critical path of releases 1.5, 1.6 and 1.7 (9.0, 1.1 and 35.1
minutes; release 1.7 waited 3.3 minutes for a layout slot, since release
1.4's layout took the second slot at the start before release 1.2's). A
sign-off took 55 to 90 minutes with three at once, against 54 alone in run
049, and its peak stayed between 9.3 and 13.2 GiB. No step was killed, and
at each look at least 20 GB stayed available, with CI beside the build.
Release 1.7's hand-off, the end of the critical path, was written at 10:29;
from then on the three sign-off lanes set the recipe's length, and its last
step, the analysis run of release 1.4 on the kit's Liberty, waited 151
minutes for a slot.

Verdicts
--------

Every final DEF has its signed-off digest, and a changed copy of each fails
the check::

    PASS build/pda/final/pda.def 47f6979aa26e
    PASS build/eco1/final/pda.def a98eb82afbdc
    PASS build/pda_150/final/pda.def 67b85645d6a9
    PASS build/pda_spare/final/pda.def 09cb6f32e49e
    PASS build/eco2/final/pda.def ecbf4ab5f48b
    PASS build/pda_150_spare/final/pda.def b55c15d6b36d

So the shared scripts of runs 049 and 050 (stamps renamed into place, the
port budgets read by sign-off's timer in the timing reports and the
hand-off, and the ECO's switch left unset) change no released layout.

=============  ============================================  ==========  ==========================
Release        Sign-off                                       Own checks  Setup / hold / power
=============  ============================================  ==========  ==========================
1.2            SIGNOFF PASS pda: 30 passed                    8 passed    +0.710 / +0.078 ns, 32.5 mW
1.3            SIGNOFF PASS pda_eco1: 32 passed               8 passed    +0.709 / +0.078 ns, 32.5 mW
1.4 (re-run)   SIGNOFF PASS pda_150: 31 passed                8 passed    +0.018 / +0.086 ns, 36.1 mW
1.5 (re-run)   SIGNOFF PASS pda_spare: 31 passed              9 passed    +0.640 / +0.077 ns, 34.4 mW
1.6            SIGNOFF PASS pda_eco2 with --release: 32       9 passed    +0.640 / +0.077 ns, 34.4 mW
1.7            SIGNOFF PASS pda_150_spare with --release: 32  9 passed    +0.002 / +0.083 ns, 38.6 mW
1.4, kit lib   SIGNOFF OPEN, open: slack (listed)           not run     -0.0067 ns setup, as run 038
=============  ============================================  ==========  ==========================

The figures equal runs 046 to 048. Release 1.6's masks are Metal1 to Metal5
and Via1 to Via4 and the check fails on the copy with one cell moved. The
forced-upset test passed on release 1.6's RTL, its mapped and final
netlists, failed as it must on release 1.5's RTL and final netlist, and
caught its six mutants. On release 1.7 it passed at 6.666 ns on the RTL, the
synthesized and the final netlist, and its six mutants were caught.

Hand-offs
---------

Every hand-off was written and read back. Releases 1.6's and 1.7's netlist,
SPEF and SDC, timed alone, give sign-off's figures, now that the SDC counts
the port budgets as sign-off does (run 050)::

    netlist, SPEF, SDC: pda_func.sdc at slow, 39601 instances, 1011 drivers without parasitics, setup WNS 0.002 ns, hold WNS 0.240 ns
    netlist, SPEF, SDC: pda_func.sdc at typical, 39601 instances, 1011 drivers without parasitics, setup WNS 1.315 ns, hold WNS 0.172 ns
    netlist, SPEF, SDC: pda_func.sdc at fast, 39601 instances, 1011 drivers without parasitics, setup WNS 2.031 ns, hold WNS 0.083 ns

(release 1.7; release 1.6 gives +0.640 / +0.277, +2.102 / +0.171 and
+2.860 / +0.077 ns). Hold into the SRAM inputs, 364 of 2,128 pins timed
(the rest tied), is +0.077 ns (release 1.6) and +0.083 ns (release 1.7) at
the fast corner, and the report fails with 0.5 ns more hold asked (329 pins
under 0 on release 1.6). The hand-off pin check holds the LEFs of releases 1.4, 1.5, 1.6 and 1.7 to
release 1.3's (95 pins, 0 differences each) and fails on the copies of
releases 1.6 and 1.7 with one pin moved. The timing compare lists, at the
slow, typical and fast corners, 17, 15 and 2 arcs moved from release 1.2 to
1.3 (largest 0.117 ns), 287, 289 and 286 from release 1.3 to 1.4, 340, 342
and 334 from release 1.3 to 1.5, 4, 4 and 4
from release 1.5 to 1.6 (largest 0.010 ns) and 285, 282 and 281 from release
1.4 to 1.7 (largest 0.583 ns).

CI
--

CI of commit 09406ff in a fresh clone with an empty HOME, beside the build
from 08:16 to 08:45, with the layouts and three sign-offs: 32 passed, 0
failed in 1,698 s, peak 7.5 GiB for its whole process tree. The mutant
lanes were the longest (1,506 and 1,642 s): their own runs took 15 of
release 1.7's 27 minutes, so they now have 6 jobs. On an idle machine, in a fresh clone of commit 8699486 with the
balanced lanes and release 1.8's bench, CI passed its 33 steps in 1,128 s
(18.8 min, peak 6.7 GiB, 9 cores on average); the flow lane took about
1,040 s and the mutant lanes 702 and 822 s after the first steps' 85 s.

Not done
--------

- Release 1.8's flow steps will not fit into CI's flow lane (about 1,040 s
  idle), so they need a lane of their own when they join.
- ``make signoff`` did not pass as one command; its fixed form runs next.
- The re-runs' hand-off steps counted the CPU time of the sign-off before
  them, the fault that run 049 explains and commit 7c35ce7 fixes,
  so their cores are left out above. Release 1.5's took 547 s of CPU in
  145 s.
- Release 1.4's re-run peaked at 13.2 GiB, above the 12 GiB that a
  sign-off waits for before it starts (run 049 measured 11.9).
