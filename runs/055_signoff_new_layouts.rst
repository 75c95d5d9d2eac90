055: sign-offs of releases 1.6 and 1.7 as laid out again
========================================================

The layouts of run 054's third attempt (commit 781052c, digests
6b98c73e2d12 and 346b6f518237) in the working build, each judged by the
sign-off step of the release build: ``make GRADE=pda_150_spare
signoff-grade-spare SIGNOFF_FLAGS=--release SIGNOFF_CORES=4`` from 22:51 UTC
and ``make eco2-signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=8`` from 23:09,
side by side, each with its own checks and forced-upset runs. The working
tree at the start of release 1.7's step held the signoff/pending row of
the clock-layer miss and the configuration changes of commit 781052c,
uncommitted; release 1.6's started on the same files. Then release 1.7's
hand-off (``make -j 4 GRADE=pda_150_spare handoff sram-hold-fault``).
``make signoff`` was not run as one command. A clean clone of commit
781052c laid both releases out again to check the digests (below).

Release 1.7
-----------

``SIGNOFF PASS pda_150_spare: 32 passed; not applicable: rebuilt, levels``
with ``--release``: setup +0.013 ns and hold +0.085 ns, IR drop 0.060% (VDD)
and 0.057% (VSS), power 38.48 mW, mutants 28 of 30 and 16 of 20, bench 16 of
16 with 1,316 cycles a bin at level 0, DRC, LVS, antennas, routing and
equivalence clean, frozen ports, pins, pin order and outline against release
1.2's floorplan. Own checks: 8 passed, 1 open::

    PASS  clock_insertion_core  2.458 ns against 2.7 ns
    PASS  clock_skew_core  0.553 ns against 0.6 ns
    PASS  clock_insertion_fe  1.364 ns against 2.7 ns
    PASS  clock_skew_fe  0.137 ns against 0.6 ns
    OPEN  clock_layers  99.99% of 89251 um of 279 trunk nets (0 unrouted, 10.9 um off the rule) ...
    PASS  utilization  53.4% without the layout's 64181 um2 of buffers and delay cells, ...
    PASS  scan_shift  all 8 chains intact, ...
    PASS  spares  SPARES PASS pda: 53 clusters, 1089 spares ..., largest distance 192.3 um

The forced-upset test passed on the grade's RTL, its synthesized and its
final netlist, with release 1.6's six mutants of the guard caught. The
hand-off was written and read back: netlist, SPEF and hand-off SDC give
setup 0.013, 1.392 and 2.103 ns and hold 0.238, 0.158 and 0.085 ns in func
at the slow, typical and fast corners, sign-off's figures; the SRAM hold
reports pass (worst 0.085 ns at the fast corner) and fail with 0.5 ns more
hold asked. The clock-layer miss keeps release 1.7 from being signed off.

Release 1.6
-----------

``SIGNOFF FAIL pda_eco2 (not signed off): 29 passed; failed: routing, drc,
record`` with ``--release``::

    fail rules/Cut_Short/TopVia1: 1 ...: _00455__padded29868 at 1422.080 436.430 um
    fail rule/TV1.a: 1 of '5.21. TV1.a : Min. and max. TopVia1 width: 0.42 µm' at (1422.08, 436.43) in pda
    fail setup_slack_ns: 0.27824, recorded as 0.63968 (within 0.15)
    fail synth_cells: 31678, recorded as 39100 (within 782)

The net runs from a balancing buffer (pin stack at y = 436.38 um) to
u_accum's clock gate (stack at 436.48 um, between two Metal3 tracks, run
054). Both ribs took TopMetal1 track x = 1422.08 um, where the trunk stage
draws one TopVia1 for each, so two cuts stand 0.1 um apart and merge. The
record holds the earlier layout's figures. Every other check passed: setup
+0.278 ns, hold +0.076 ns, IR drop 0.091% and 0.047%, power 34.87 mW,
mutants 28 of 30 and 16 of 20, LVS, antennas, equivalence, frozen pins.
Own checks: 7 passed, 1 failed, 1 open::

    FAIL  clock_insertion_core  2.723 ns against 2.7 ns
    PASS  clock_skew_core  0.283 ns against 0.6 ns
    PASS  clock_insertion_fe  1.460 ns against 2.7 ns
    PASS  clock_skew_fe  0.171 ns against 0.6 ns
    OPEN  clock_layers  99.96% of 93869 um of 324 trunk nets (0 unrouted, 39.5 um off the rule) ...

The insertion miss is not listed in signoff/pending, since the same key
passes for release 1.7 and the list is shared; it stands here and in the
README. The forced-upset test passed on release 1.6's RTL, its synthesized
and final netlists, failed on release 1.5's RTL as it must, and caught all
six mutants. Release 1.6's hand-off was not written. Not tried: an ECO on
the routed database that joins the two cuts, and a trunk stage that draws
one via where two pins of a net meet one track within a cut's size.

Digests from a clean clone
--------------------------

A clean clone of commit 781052c, with build/ linked to an empty folder, ran
``make kit eco1-src eco2-src`` and ``make floorplan``, then ``make
pda_eco2-final`` and ``make pda_150_spare-final`` side by side from 23:10
UTC beside the two sign-offs, then ``make -s release-digests-check
release-digests-fault``. Both layouts came out at the digests of the working
build (release 1.7 by 00:15 UTC, release 1.6 by 00:36, with the same
trunk plans), and each changed copy failed::

    PASS build/pda_eco2/final/pda.def 6b98c73e2d12
    PASS build/pda_150_spare/final/pda.def 346b6f518237
    FAIL build/pda/faults/digest_6b98c73e2d12.def ddfae49f3d18, signed off 6b98c73e2d12
    FAIL build/pda/faults/digest_346b6f518237.def 886ea2b2bec4, signed off 346b6f518237

CI
--

A fresh clone of commit 20c2e11 with an empty HOME and only PATH, PDK_ROOT
and CI set ran ``bash .ci/run`` beside the clean clone's layouts: 31 passed,
0 failed, in 805 s.
