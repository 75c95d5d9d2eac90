Runs of pda
===========

Layout runs give the worst slack over both modes from the stage's own timing reports
(build/pda/reports/STAGE_timing.txt): setup at the slow corner, hold at the slow and fast corners, the worse
of the two. Area is the standard-cell area without fill, as sign-off's placement check gives it. Layout runs
002 to 008 started from the 16-bit netlist, runs 009 to 013 from the 12-bit one. Run 012 is a trial of the
detailed route alone on run 011's global routes. From run 016 on, the die is 3:2, setup is aged at every
corner, and routed stages are timed on per-corner parasitics. Sign-off rows (014, 015, 020 to 022, 027
to 030) give the sign-off's own figures. Runs 029 and 030 are the level-3 ECO on release 1.2's routed database, whose
incremental global routes have no congestion report of their own. The areas of runs 023 to 026 come from flow/cell_classes.py on their
9_eco DEF, which gives sign-off's figure within 1 um2 on run 027. From run 021 the overflow column counts the gcells of the global router's
congestion report; run 020's report held the same single gcell (usage 13 of 12), which its row gives as 0.
Runs 023 to 026 were built one over the other in one folder, and their congestion reports were not kept.
Runs 031 to 037 are the 150 MHz grade (clk_core 6.666 ns), built in build/pda_150 and timed at that period;
runs 031 to 034 were built one over the other, so only what their logs kept is given. Run 036 is the grade's
flow on a damaged SDC, which must stop. Run 038 times release 1.4's database again on the kit's cell Liberty
(revision 0.1.4) at every corner, where its sign-off had the open flow's copies (0.1.3); release 1.3's database
reads +0.619 ns there. From run 039 on, release 1.5 with spare cells is built in build/pda_spare, and its
sign-off times the cells on the kit's Liberty.

===  ==================  ============  =========  ==============  =========  ==========  ============
Run  Stage reached       Setup WNS     Setup TNS  Hold WNS        Overflow   Router DRC  Cell area
===  ==================  ============  =========  ==============  =========  ==========  ============
001  synthesis, W 12-16  n/a           n/a        n/a             n/a        n/a         31,612 cells
002  7_cts               +0.879 (est)  0          -1.136 before   n/a        n/a         n/a
003  7_cts               +0.572 (est)  0          +0.100          n/a        n/a         n/a
004  7_cts               -1.066 shift  -95.4      -0.035 fast     n/a        n/a         n/a
005  9_eco, GDS          +0.548        0          +0.097 fast     0          0           761,760 um2
006  9_eco, GDS          +0.529        0          +0.091 fast     0          0           762,680 um2
007  9_eco, GDS          +0.676        0          +0.088 fast     0          0           n/a
008  9_eco, GDS          +0.435        0          +0.100 fast     0          0           n/a
009  9_eco, GDS          +0.298        0          +0.105 fast     0          0           663,352 um2
010  9_eco, GDS          +0.227        0          +0.096 fast     0          0           662,800 um2
011  9_eco, GDS          +0.762        0          +0.068 fast     0          0           n/a
012  9_route_detail      n/a           n/a        n/a             0          0           n/a
013  9_eco, GDS          +0.751        0          +0.071 fast     0          0           n/a
014  sign-off of 010     +0.489        0          +0.095 fast     0          0           662,800 um2
015  sign-off of 013     +0.768        0          +0.083 fast     0          0           663,018 um2
016  9_eco, GDS          +0.245        0          +0.077 fast     0          0           675,897 um2
017  9_eco               +0.494        0          +0.087 fast     1 gcell    0           n/a
018  hand-off of 015     n/a           n/a        n/a             n/a        n/a         n/a
019  9_eco, scratch      +0.693        0          +0.097 fast     0          0           n/a
020  sign-off, release   +0.744        0          +0.097 fast     0          0           684,930 um2
021  sign-off, --record  +0.756        0          +0.106 fast     1 gcell    0           681,837 um2
022  sign-off, release   +0.756        0          +0.106 fast     1 gcell    0           681,837 um2
023  9_eco, GDS          +0.288        0          +0.096 fast     n/a        0           654,292 um2
024  9_eco, GDS          +0.299        0          +0.085 fast     n/a        0           652,757 um2
025  9_eco, GDS          +0.619        0          +0.073 fast     n/a        0           643,781 um2
026  9_eco, GDS          +0.617        0          +0.082 fast     n/a        0           643,871 um2
027  sign-off, --record  +0.710        0          +0.078 fast     1 gcell    0           643,782 um2
028  sign-off, release   +0.710        0          +0.078 fast     1 gcell    0           643,782 um2
029  ECO, sign-off       +0.710        0          +0.078 fast     n/a        0           643,863 um2
030  ECO, release        +0.710        0          +0.078 fast     n/a        0           643,863 um2
031  8_route_global      -0.235        -1.126     +0.051 fast     n/a        n/a         n/a
032  8_route_global      -0.203        -0.374     +0.050 fast     n/a        n/a         n/a
033  8_route_global      -0.194        -0.472     +0.034 fast     n/a        n/a         n/a
034  9_eco, GDS          -0.004        -0.007     +0.076 fast     5 gcells   n/a         n/a
035  sign-off, --record  +0.018        0          +0.086 fast     5 gcells   0           645,970 um2
036  2_floorplan         n/a           n/a        n/a             n/a        n/a         n/a
037  sign-off, release   +0.018        0          +0.086 fast     5 gcells   0           645,970 um2
038  sign-off, timing    -0.007        -0.017     +0.077 fast     n/a        n/a         645,970 um2
039  sign-off, --record  +0.640        0          +0.077 fast     1 gcell    0           659,834 um2
040  sign-off, release   +0.640        0          +0.077 fast     1 gcell    0           659,834 um2
041  sign-off, eco2      +0.640        0          +0.077 fast     n/a        0           659,834 um2
042  sign-off, --record  +0.640        0          +0.077 fast     n/a        0           659,834 um2
043  hand-off, eco2      +0.640        0          +0.074 fast     n/a        n/a         659,834 um2
044  sign-off, --record  +0.065        0          +0.090 fast     5 gcells   0           663,490 um2
046  sign-off, release   +0.640        0          +0.077 fast     n/a        0           659,834 um2
047  sign-off, --record  +0.002        0          +0.083 fast     13 gcells  0           663,419 um2
048  sign-off, release   +0.002        0          +0.083 fast     n/a        0           663,419 um2
049  sign-off, timing    +0.640        0          +0.077 fast     n/a        0           659,834 um2
050  timing, analysis    +0.002        0          +0.083 fast     n/a        n/a         663,419 um2
051  power, analysis     n/a           n/a        n/a             n/a        n/a         n/a
052  sign-off, release   +0.002        0          +0.083 fast     n/a        0           663,419 um2
053  RTL bench           n/a           n/a        n/a             n/a        n/a         n/a
054  ECO, both layouts   +0.003        0          +0.085 fast     n/a        n/a         661,110 um2
055  sign-off, release   +0.013        0          +0.085 fast     n/a        0           661,110 um2
056  sign-off, --record  +0.023        0          +0.068 fast     n/a        0           663,870 um2
057  sign-off, release   +0.023        0          +0.068 fast     n/a        0           663,870 um2
058  sign-off, --record  +0.021        0          +0.072 fast     n/a        0           666,547 um2
059  sign-off, release   +0.021        0          +0.072 fast     n/a        0           666,547 um2
===  ==================  ============  =========  ==============  =========  ==========  ============

Runs 041 and 042 are release 1.6's metal fix on release 1.5's final database. Its changed nets are routed in a
scratch session whose global routes give no congestion report of their own, and the cell area is release
1.5's, since no cell is added, removed or moved. Run 043 times release 1.6's hand-off views alone (the
netlist, SPEF and hand-off SDC). Run 044 is release 1.7, the grade with spares, on the kit's cell Liberty,
whose own clock layer check misses by 8.4 um. Run 046 is the release build from a clean checkout; its row gives
release 1.6. Run 047 is release 1.7 with its trunk drawn whole, signed off; the flow's own setup after the ECO
read +0.014 ns. Run 048 is the release build of releases 1.2 to 1.7 from a clean checkout; its row gives
release 1.7 with ``--release``. Run 049 times CI, one
sign-off (release 1.6's, its row) and the layouts, for the release build's lanes. Run 050 reads releases 1.6
and 1.7 with the port budgets counted as sign-off counts them; its row gives release 1.7's routed timing. Run
051 breaks release 1.6's power down and builds nothing. Run 052 is the release build of releases 1.2 to 1.7 in
lanes; its row gives release 1.7 with ``--release``. Run 053 is release 1.8's bank gates on the RTL, with no
layout. Run 054 lays releases 1.6 and 1.7 out again with every clock net above the last buffer
level on the trunk's rule, in three attempts; its row gives release 1.7's third, from the flow's reports after
the ECO (release 1.6's: +0.277 ns, hold +0.076 ns). Run 055 signs those layouts off; its row gives release 1.7
with ``--release`` (release 1.6's sign-off failed, +0.278 ns setup, one via fault). Run 056 lays both out
again with every rule net drawn by the trunk stage and signs them off with ``--record``; its row gives release
1.7 (release 1.6's: +0.448 ns setup, +0.072 ns hold, 664,140 um2). Run 057 is the release build of both from a
clean checkout, as one command; its row gives release 1.7 with ``--release``. Run 058 lays both out again with
the lower middle SRAM of each column one row below the upper one and signs them off with ``--record``; its row
gives release 1.7 (release 1.6's: +0.650 ns setup, +0.086 ns hold, 662,782 um2). Run 059 is the release build of both from a
clean checkout, as one command; its row gives release 1.7 with ``--release``.
