047: release 1.7, the clock trunk drawn whole, and its sign-off
===============================================================

Run 044's layout of release 1.7 missed the own clock layer target by 8.4 um:
the trunk stage drew 279 of 280 trunk nets and left clknet_2_2__f__00462_ to
the router, which put 7.1 um of it on Metal4, 1.2 um on narrow Metal5 and
10 nm on Metal1 near its pins. This run finds the cause, tries three
remedies, and signs off the third. Scripts of the commit that adds this
record; ``make pda_150_spare-final`` from the placed database of run 044
(stages from the trunk on), then ``signoff run signoff/pda_150_spare.toml
--record``, the own checks and release 1.7's forced-upset runs.

Cause
-----

The trunk stage's planner (flow/pda/trunk.tcl) plans nets that failed in an
earlier balance round first, in the order in which they failed, and no net
may take up the corridor of one of those. In run 044 the stage went through
four rounds: round 0 left two nets to the router, round 1 three, round 2
and round 3 one each, clknet_2_2__f__00462_. That net was left at the end
of round 2, so in round 3 it stood behind the nets kept first from the
earlier rounds, and it failed again, blocked at its own pins' stubs and
ribs (clkbuf_leaf_14__00462_/A in 193 of the 400 spine rows tried,
clkbuf_2_2__f__00462_/X in 168). A copy of the planner, run outside the
flow on run 044's trunk database with the drawn trunk taken off (not
committed), gave:

====================================================  ==============================================
First nets, in order                                  Result
====================================================  ==============================================
clknet_2_2__f__00462_ alone                           planned at the first spine row tried
none                                                  279 of 280, clknet_1_0_0__00463_ left
the five of rounds 0 and 1, then the net              277 of 280 after three passes
the net, then the five of rounds 0 and 1              280 of 280 in the first pass
====================================================  ==============================================

The copy does not repeat the real run's failure: the real list of first
nets also holds nets that failed in a pass and found a corridor later, which
the log does not name, so the copy's lists are guesses. It shows that the
net finds a corridor on these cells, and that planned first it leaves none
of the 280 nets without one.

Remedies tried
--------------

1. Failed nets ahead in every pass. A switch that put the nets failed in a
   pass ahead of those already first, from the second pass of every round
   on. The rounds then balanced other trees: round 3 drew 283 of 284 nets
   and left clknet_2_2_0__00459_ to the router, which put 9.4 um off the rule
   (TopMetal1 at 1.64 um, 3.1 um; Metal4 2.1 um; Metal2 4.2 um), and the
   flow's setup after the ECO read -0.039 ns at the slow corner. Not kept.
2. Mending the router's pieces on the routed database. A script that redrew
   each off-rule piece of run 044's net on Metal5 at the rule's width, where
   the piece keeps its spacing, stopped at the Metal4 jog from 689.64 to
   692.16 um at x = 812.16 um: it crosses clk_core_centre's Metal5 spine,
   which runs the whole block's width at y = 690.9 um, and there is no room
   for a TopMetal1 bridge between the trunk columns at x = 807.1 to 810.4
   and 814.0 to 817.2 um. A trunk net that crosses the centre spine must do
   so on TopMetal1, which only the planner can give it. Not kept.
3. Planning again after balancing (kept). Once the trees are balanced and
   the trunk is drawn, nets still without a corridor are planned again ahead
   of all other nets, on the same cells, and the whole trunk is drawn again
   (switch ``FLOW_TRUNK_REPLAN``, set only by release 1.7's build). Rounds 0
   to 3 are run 044's. The new plan drew 280 of 280 nets in one pass, 16 of
   them taken up and planned again, and the trunk balance record says
   ``planned again with clknet_2_2__f__00462_ ahead of the others``.

Releases 1.2 to 1.6 leave the switch unset, so their trunk stages take the
same path as before; the release build from a clean checkout checks their
digests.

The first sign-off of this layout failed the routing check once: Metal5
spacing inside clknet_1_0_0__00462_ at (906.465, 384.245) um. The new plan
gave that net a stub that steps up one Metal5 row from its stack (a jog) and
runs 0.56 um to its TopMetal1 rib, so the rib's Metal5 pad (0.62 um square)
stood 0.05 um from the jog's column below the stub: a notch in the net's own
metal. The trunk stage now fills such a notch when the gap is under the
rule's spacing (0.24 um). A patch was tried first and rejected: the router's
hand-back of the held trunk turned it into 0.46 um of narrow Metal5, which
the own clock layer check counted off the rule. The fill is therefore a
second stub at the rule's width, flush with the pad's edge on the column's
side. The final DEFs of releases 1.2 to 1.6 hold no such notch (a scan of
their trunk nets' columns and pads, 1,834 to 1,994 pads each), so the fill
leaves them as they were.

Layout
------

After the ECO stage the flow's own timing, on its extraction with the
derates, read::

    9_eco            func   slow  setup WNS   0.014 TNS     0.000  hold WNS   0.240 TNS     0.000 ns
    9_eco            func   typ   setup WNS   1.307 TNS     0.000  hold WNS   0.172 TNS     0.000 ns
    9_eco            func   fast  setup WNS   2.031 TNS     0.000  hold WNS   0.083 TNS     0.000 ns
    9_eco            shift  slow  setup WNS   1.545 TNS     0.000  hold WNS   0.240 TNS     0.000 ns

Setup lost 51 ps against run 044 (+0.065 ns), since the redrawn trunk
changes the arrivals below it after the trees were balanced. Global routing
reported 13 congested gcells (run 044: 5), which detailed routing cleared.

Sign-off
--------

``signoff run signoff/pda_150_spare.toml --record -j 10`` on this layout
(final DEF b55c15d6b36d)::

    PASS  slack        39 of 39 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  frozen       4 of 4 items passed
    PASS  mutants      2 of 2 items passed
    PASS  faults       2 of 2 items passed
    SIGNOFF PASS pda_150_spare: 31 passed; not applicable: rebuilt, levels, record

==================================  =======================  =======================
Figure                              Flow, after the ECO      Sign-off
==================================  =======================  =======================
setup, func, slow                   +0.014 ns                +0.002 ns
hold, fast                          +0.083 ns                +0.083 ns
power, workload, typical                                     38.56 mW
static IR drop, VDD / VSS                                    0.058% / 0.056%
bin cycles, level 0                                          1,316
cell area                                                    663,419 um2
mutants, all / control                                       28 of 30, 16 of 20
==================================  =======================  =======================

Sign-off's worst setup path is m_axis_tready to u_output.m_axis_tdata[3]
(+0.002 ns), the ready input again: the redrawn trunk moved the arrivals at
u_output's leaf after the trees had been balanced on run 044's drawing, and
the flow's extraction reads that path 12 ps better than sign-off's. The
margin is 2 ps. The mutant survivors are those that the verification
document, section "Mutant survivors", describes for release 1.2: 14, 15 and
93 as there, and 97, 102 and 109 for its 96, 101 and 108, since the u_output
patch adds one to the later numbers. The record's 19 figures are in runs/signoff.csv.

The same configuration with ``--release`` ran on the release build of
commit 5349f52 and passed (run 048).

Hand-off
--------

``make pda_150_spare-handoff`` wrote release 1.7's views into
build/handoff-pda_150_spare and read each back. Timed alone, the netlist,
SPEF and hand-off SDC give setup 0.014, 1.307 and 2.032 ns and hold 0.240,
0.172 and 0.083 ns in func at the slow, typical and fast corners, and setup
1.545 ns in shift at the slow corner: the flow's figures, 12 ps above
sign-off's on the ready. Sign-off's effective SDC references the ready's
input budget to the clock pin of u_cordic.x[4][3], the flow's and the
hand-off SDC to the registers' mean arrival; the difference was not traced
further. ``make sram-hold`` (new, part of the hand-off): 364 of 2,128 SRAM
input pins timed, the rest tied, worst hold +0.083 ns at the fast corner
(u_acc.u_mem/B_MEN) and +0.240 ns at the slow one; on release 1.6's
hand-off it reads +0.077 ns (u_acc.u_mem/B_REN), sign-off's hold figure, and
``make sram-hold-fault`` fails as it must (-0.373 ns, 329 pins under 0).
``make handoff-pins``: release 1.7's LEF equals release 1.3's (95 pins, 0
differences), and ``handoff-pins-fault`` fails on the moved-pin copies of
release 1.6's and release 1.7's LEF. ``make handoff-compare`` from release
1.4: 285, 282 and 281 of 366 arcs move by more than 1 ps at the slow,
typical and fast corners, largest +0.583 ns (m_axis_tdata[30] clock to
output); the integration notes, section "Release 1.7", give the rest.

Own checks
----------

::

    PASS  clock_insertion_core  2.481 ns against 2.7 ns
    PASS  clock_skew_core  0.487 ns against 0.6 ns
    PASS  clock_insertion_fe  1.330 ns against 2.7 ns
    PASS  clock_skew_fe  0.130 ns against 0.6 ns
    PASS  clock_layers  100.00% of 88081 um of 280 trunk nets (0 unrouted, 0.0 um off the rule) on Metal5 and TopMetal1 at twice the least width, against 100%
    PASS  top_layers  no net above its highest layer
    PASS  utilization  53.4% without the layout's 66249 um2 of buffers and delay cells, 56.2% with them, reported on the frozen outline
    PASS  scan_shift  all 8 chains intact
    PASS  spares  SPARES PASS pda: 53 clusters, 1089 spares (2.75% of cells, 2.38% of cell area), every kind as planned, largest distance 192.3 um

Forced-upset test at the grade's clocks
---------------------------------------

eco/upset_level's testbench sets clk_core in a localparam, so release 1.7
runs a copy of it with that one line patched to 6.666 ns
(grade/pda_150_spare/upset/clocks.patch; the make rule checks that the
patched line is there). ``make pda_150_spare-upset``, ``upset-mutants`` and
``upset-netlist`` on the synthesized netlist (build/pda_150_spare/1_synth.v)
and on the final netlist: 6 of 6 scenarios pass on each, and release 1.6's
six hand-made mutants of the guard are all caught in release 1.7's RTL.
Release 1.7's sign-off target now runs all four.
