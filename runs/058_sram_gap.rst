058: the middle SRAMs one row apart, releases 1.6 and 1.7 laid out again
========================================================================

On the layouts of commit ecd4e7e (run 056, digests b72b6a7db33a and
eef79fba2024) the kit's main deck marks NW.b and M2.b along y = 638.82 um,
where the two middle SRAMs of each column stood back to back, and the
sign-off command passed them. This run finds the cause, moves the lower
middle row, adds an own check for the space between SRAMs, lays both
releases out again and signs them off with ``--record``.

Cause
-----

The SRAM's drawn NWell spans its whole outline and its Metal2 comes to
0.03 um of its top edge (read from the kit's GDS of
RM_IHPSG13_2P_256x32_c2_bm_bist with KLayout). The upper middle SRAM (MX)
and the lower one (R0) met at their top edges, so the two copies' NWell
left notches and their Metal2 stood 0.06 um apart. Sign-off reads a kit
macro as a black box and drops every marker inside a black box's outline;
an edge that two SRAMs share lies inside both.

A clean checkout of commit ecd4e7e with an empty build folder rebuilt both
layouts to their digests
(``make kit eco1-src eco2-src``, ``make floorplan``, then ``make
pda_eco2-final`` and ``make pda_150_spare-final``; ``make
release-digests-check`` passed). The kit's main deck and extra rules, run
flat on a cut of release 1.6's GDS from y = 630 to 648 um across the die,
gave in the band y = 637 to 641 um::

    main deck    NW.b 8 (at x = 504.8 to 505.6, 790.4 to 791.2, 1,489.3 to 1,490.1, ...)
                 M2.b 2,068
    extra rules  none in the band

Every other marker of the cut lay on its edges at y = 630 and 648 um, where
the cut truncates shapes.

Changes
-------

* Floorplan (commit aea0e1d): the lower middle row (u_hist_1_0, u_acc)
  stands one row (3.78 um) below the upper one, which keeps its place at
  mid-height. Band A is unchanged and band B loses one row. The floorplan
  check holds the gap in each column.
* Own check macro_gaps (commits d7c731a, cdeb1ad): the kit's main deck and
  extra rules on the space between every two SRAMs within 20 um, in every
  release's own checks. signoff/pending lists the sign-off's blind spot as
  drc_between_macros ('tool:').

Checks seen to fail
-------------------

::

    release 1.6 of commit ecd4e7e, make check-macro-gaps
    FAIL macro_gaps 2 pairs of macros within 20 um, narrowest gap 0.00 um; markers between them:
         M2.b 2068 (first at 1451.830, 638.820), NW.b 8 (first at 790.760, 638.820)

    new release 1.6 and 1.7 GDS with the lower middle SRAMs moved up 3.78 um
    (make GRADE=... check-macro-gaps-fault), each
    FAIL macro_gaps 2 pairs of macros within 20 um, narrowest gap 0.00 um; markers between them:
         M2.b 2068 (first at 1451.830, 638.820), NW.b 8 (first at 790.760, 638.820)

    make pda_eco2-floorplan-check-fault, the copy with the middle SRAMs abutting
    FAIL: u_hist_0_1.u_mem 0.00 um above u_hist_1_0.u_mem, one row apart
    FAIL: u_fft_1.u_mem 0.00 um above u_acc.u_mem, one row apart

Layouts
-------

``make floorplan``, then ``make pda_eco2-final`` and ``make
pda_150_spare-final`` side by side, in the working build with the scripts
of commit aea0e1d. New digests 999f82ab166f (1.6) and 054faa817bb3 (1.7).
From the flow's reports:

================================  ====================  ====================
Figure                            Release 1.6           Release 1.7
================================  ====================  ====================
balance rounds                    0 to 6                0 to 3
trees changed in each round       12, 2, 1, 1, 1, 1     12, 3, 3, none
router violations                 0                     0
clk_core latest / skew, ECO       2.231 / 0.221 ns      2.446 / 0.487 ns
setup / hold after the ECO        +0.649 / +0.086 ns    +0.021 / +0.073 ns
================================  ====================  ====================

Release 1.6's balancing still changed one tree in each of rounds 2 to 5
(clk_fe's target alternates between 1.351 and 1.365 ns) and stopped at its
limit of six rounds; release 1.7's needed no change in round 3 and
settled there.

Sign-off with --record
----------------------

``make eco2-signoff SIGNOFF_FLAGS=--record`` and ``make GRADE=pda_150_spare
signoff-grade-spare SIGNOFF_FLAGS=--record``, both with SIGNOFF_CORES=4,
side by side from 15:29 UTC in the working build. Both end ``SIGNOFF PASS
... 31 passed; not applicable: rebuilt, levels, record``; the drc check ran
862 KLayout rules (the main deck and the extra rules) and notes the SRAM as
a black box. Figures, now in runs/signoff.csv:

================================  ====================  ====================
Figure                            Release 1.6           Release 1.7
================================  ====================  ====================
setup, func, slow corner          +0.650 ns             +0.021 ns
hold, fast corner                 +0.086 ns             +0.072 ns
IR drop, VDD / VSS                0.053% / 0.056%       0.090% / 0.057%
power, workload, typical          34.92 mW              38.64 mW
standard-cell area                662,782 um2           666,547 um2
mutants, all / control            28 of 30, 16 of 20    28 of 30, 16 of 20
DRC, LVS, antennas, routing       clean                 clean
================================  ====================  ====================

Own checks (``signoff/own_checks.sh`` with the spare check)::

    release 1.6
    PASS  clock_insertion_core  2.370 ns, clock_skew_core  0.290 ns
    PASS  clock_insertion_fe  1.579 ns, clock_skew_fe  0.235 ns
    PASS  clock_layers  100.00% of 84109 um of 285 trunk nets (0.0 um off the rule)
    PASS  top_layers, utilization (53.3%), scan_shift (8 chains), spares (193.3 um)
    PASS  macro_gaps  2 pairs of macros within 20 um, narrowest gap 3.78 um; no marker of the
          kit's main deck or extra rules between them (862 rules ran)
    10 passed, 0 failed

    release 1.7
    PASS  clock_insertion_core  2.523 ns, clock_skew_core  0.472 ns
    PASS  clock_insertion_fe  1.478 ns, clock_skew_fe  0.244 ns
    PASS  clock_layers  100.00% of 87043 um of 300 trunk nets (0.0 um off the rule)
    PASS  top_layers, utilization (53.4%), scan_shift (8 chains), spares (192.5 um)
    PASS  macro_gaps  2 pairs of macros within 20 um, narrowest gap 3.78 um; no marker of the
          kit's main deck or extra rules between them (862 rules ran)
    10 passed, 0 failed

The forced-upset runs pass on both: release 1.6's on its RTL (6
scenarios), on release 1.5's RTL (fails as expected in 5 of 5 upsets), with
its six mutants (none survives) and on its synthesized and final netlists;
release 1.7's on its RTL, with the mutants, and on its synthesized and
final netlists (6 scenarios each).

Probes, not part of any check, on the whole new GDS of each release with
4 threads:

* The kit's main deck in deep mode (16 and 18 minutes): no marker at all,
  inside the SRAMs' outlines included.
* The kit's extra rules in deep mode (46 minutes each): 6 markers of M2.c1
  (Metal2 end-cap enclosure of Via1) on each release, all inside the SRAMs'
  row decoders (cell RM_IHPSG13_2P_ROWDEC6), at (449.2 to 449.9, 558.1 to
  558.3) and (429.6 to 430.2, 558.1 to 558.3) um in u_hist_1_0 and at
  (1,545.0 to 1,545.6, 715.6 to 715.8) um in u_fft_1. No shape of the
  block's own lies within 1.5 um of the first place. The same rules gave
  no marker in deep mode on the kit's SRAM alone (3 minutes), and none in
  flat mode, as sign-off runs them, on cuts over the whole of u_hist_1_0
  and of u_fft_1 in release 1.6 (markers more than 2 um from a cut's edge
  counted). Why deep mode marks them was not traced.
