Releases of the phase-difference autofocus block
================================================

Every release of ``pda`` is the build of one commit. ``make signoff``
lays out the current releases, 1.6 and 1.7, from a clean checkout and
checks each final DEF against its digest, so a change of the shared flow
scripts cannot move a layout unnoticed. Releases 1.2 to 1.5 and release
1.6's earlier layout rebuild to their digests with ``make signoff`` at
commit 7862356; later commits lay them out with the current clock rule.
Releases 1.3 to 1.7 all keep release 1.3's outline and pins, and the chip
can take any of them in the same place.

Releases 1.6 and 1.7 are laid out so that every clock net above the last
buffer level, the tap nets and the nets into the unit clock gates included,
keeps to the trunk's rule, and so that no two SRAMs abut: the lower middle
SRAM of each column stands one row (3.78 um) below the upper one (run 058).
Both layouts read 100.00% on the clock-layer rule, pass every own check,
the kit's decks between the SRAMs included, and pass the sign-off command
with ``--record`` (run 058). A clean checkout of commit 5f00ba3 ran ``make
signoff`` as one command (run 059): both layouts rebuilt to their digests,
both passed the sign-off command with ``--release``, every own check and
the forced-upset runs, and both hand-offs were written, read back and
checked. Both are signed off and are the current releases.

Run 056's layouts (digests b72b6a7db33a and eef79fba2024) are withdrawn.
Their middle SRAMs stood back to back, and the kit's main deck marks NW.b
(8) and M2.b (2,068) along the shared edge, which the sign-off command
passed, since it counts no marker inside an SRAM's outline (design review,
finding F-16); the own check macro_gaps fails on both. Every earlier
layout, of releases 1.1 to 1.5 and the earlier layouts of releases 1.6 and
1.7, was made by a floorplan stage that put the middle SRAMs back to back,
so it carries the same fault; their GDS were not checked again. The
earlier layouts of releases 1.6 and 1.7 (digests ecbf4ab5f48b and
b55c15d6b36d) also routed the nets into the clock gates as signals, and run
054's (digests 6b98c73e2d12 and 346b6f518237) left a few nets to the router
and were not signed off.

.. list-table::
   :header-rows: 1

   * - Release
     - Configuration
     - clk_core
     - Commit
     - Runs
     - Final DEF digest
   * - 1.7, 150 MHz grade on the kit's cell Liberty, middle SRAMs apart
     - ``pda_150_spare``
     - 150 MHz (6.666 ns)
     - 5f00ba3
     - 058, 059
     - 054faa817bb3
   * - 1.6, the guard against a stored level of 3, middle SRAMs apart
     - ``pda_eco2``
     - 133 MHz
     - 5f00ba3
     - 058, 059
     - 999f82ab166f
   * - 1.7, laid out again, withdrawn (SRAMs abut)
     - ``pda_150_spare``
     - 150 MHz (6.666 ns)
     - ff7ae61
     - 056, 057
     - eef79fba2024
   * - 1.6, laid out again, withdrawn (SRAMs abut)
     - ``pda_eco2``
     - 133 MHz
     - ff7ae61
     - 056, 057
     - b72b6a7db33a
   * - 1.7, earlier layout
     - ``pda_150_spare``
     - 150 MHz (6.666 ns)
     - a57e7de
     - 044, 045, 047, 048, 052
     - b55c15d6b36d
   * - 1.6, earlier layout: metal-only fix on release 1.5
     - ``pda_eco2``
     - 133 MHz
     - 81b58a8
     - 041, 042, 046, 052
     - ecbf4ab5f48b
   * - 1.5, spare cells
     - ``pda_spare``
     - 133 MHz
     - 86893a6
     - 039, 040
     - 09cb6f32e49e
   * - 1.4, 150 MHz grade, superseded by 1.7
     - ``pda_150``
     - 150 MHz (6.666 ns)
     - a51d51e
     - 035, 037, 038
     - 67b85645d6a9
   * - 1.3, level-3 ECO
     - ``pda_eco1``
     - 133 MHz
     - c607198
     - 029, 030
     - a98eb82afbdc
   * - 1.2, base of the ECO
     - ``pda``
     - 133 MHz
     - 515061d
     - 027, 028
     - 47f6979aa26e
   * - 1.1, first release
     -
     - 133 MHz
     - 1ee0be1
     - 022
     -

Releases 1.6 and 1.7 laid out again
-----------------------------------

Both are laid out from release 1.6's sources on release 1.2's outline and
pins, with release 1.5's spare cells: release 1.6 at 133 MHz (``make
pda_eco2-final``, build/pda_eco2), release 1.7 at 150 MHz on the kit's cell
Liberty (``make pda_150_spare-final``). Every clock net that has a buffer,
an inverter, a delay cell or a clock gate's clock input among its loads
takes the trunk's rule, and the trunk stage draws it; a clock gate's clock
input takes its via stack between two Metal3 tracks, and TopMetal1 ribs
stand off the tracks at the rule's width and the kit's spacing (run 056).
The lower middle SRAM of each column stands one row (3.78 um) below the
upper one (run 058). Both sign-offs hold ports, pins, pin order and outline
to release 1.2's floorplan.

======================================  ==========================  ==========================
Figure (run 058)                        Release 1.6                 Release 1.7
======================================  ==========================  ==========================
sign-off command                        PASS with ``--record``,     PASS with ``--record``,
                                        ``--release`` in run 059    ``--release`` in run 059
setup / hold, sign-off                  +0.650 / +0.086 ns          +0.021 / +0.072 ns
setup / hold, flow after the ECO        +0.649 / +0.086 ns          +0.021 / +0.073 ns
insertion, clk_core / clk_fe            2.370 / 1.579 ns            2.523 / 1.478 ns
skew, clk_core / clk_fe                 0.290 / 0.235 ns            0.472 / 0.244 ns
clock layers                            100.00% of 285 nets         100.00% of 300 nets
the kit's decks between the SRAMs       no marker, gap 3.78 um      no marker, gap 3.78 um
power, IR drop (worse rail)             34.92 mW, 0.056%            38.64 mW, 0.090%
bin cycles, level 0                     1,317                       1,316
mutants, all / control                  28 of 30, 16 of 20          28 of 30, 16 of 20
spare cells, spare check                1,089 in 53 clusters, pass  1,089 in 53 clusters, pass
utilization without buffers             53.3%                       53.4%
final DEF digest                        999f82ab166f                054faa817bb3
======================================  ==========================  ==========================

Run 059 wrote both hand-offs and read them back. Timed alone, each
netlist, SPEF and hand-off SDC gives sign-off's figures: setup 0.650,
2.079 and 2.861 ns and hold 0.255, 0.156 and 0.086 ns in func at the slow,
typical and fast corners for release 1.6, and setup 0.021, 1.322 and
2.053 ns and hold 0.277, 0.151 and 0.072 ns for release 1.7. The SRAM hold
reports pass (worst 0.086 and 0.073 ns at the fast corner) and fail with
0.5 ns more hold asked. Release 1.7's abstract has release 1.6's 95 pins
and size with no difference, and the check fails on the copy with clk_core
moved; ``make handoff-compare`` finds 303 of 366 arcs moved by more than
1 ps between the two at the slow corner.

Release 1.7: the grade on the kit's cell Liberty (earlier layout)
-----------------------------------------------------------------

Release 1.7 (``pda_150_spare``) is a new base-layer layout of the 150 MHz
grade, on release 1.6's function with release 1.5's spare cells, timed on the
kit's cell Liberty (revision 0.1.4) in the flow and in sign-off. It is signed
off (SIGNOFF PASS with its record, run 047, scripts of commit a57e7de, and
with ``--release`` on the release build of commit 5349f52, run 048) and
supersedes release 1.4, which misses setup by 6.7 ps on the kit's files (run
038); ``make signoff`` still judges release 1.4 on them, with that miss
listed in signoff/pending. The release builds of commits 5349f52 and
f918fbc rebuilt release 1.7 to its DEF digest b55c15d6b36d beside releases
1.2 to 1.6 at theirs (runs 048 and 052), and run 052 signed releases 1.6 and
1.7 off again with ``--release`` and wrote their hand-offs.

Release 1.7's first placement missed by 0.139 ns on m_axis_tready, which
enabled the shift of all seven waiting words of the output queue, and a
function-preserving patch of u_output (specification, section "Release 1.7:
closing the grade on the kit's cell Liberty") took its load to the port
registers and the count (run 044). Run 044's layout passed the sign-off
command but missed the own clock layer target by 8.4 um: the trunk stage left
one net to the router. Of three remedies (run 047), planning the nets still
without a corridor again ahead of the others once the trees are balanced
drew all 280 trunk nets; a notch that the new plan left beside one stub is
filled by a second stub at the rule's width. Release 1.7's bench patch steps
clk_fe through three offsets of the core period and adds single-domain
resets from a random start (run 045), and the forced-upset test runs at the
grade's clocks on its RTL and netlists (run 047).

======================================  ==========================  =============
Figure                                  Release 1.7                 Run
======================================  ==========================  =============
setup / hold, sign-off                  +0.002 / +0.083 ns          047
setup / hold, flow after the ECO        +0.014 / +0.083 ns          047
insertion, clk_core / clk_fe            2.481 / 1.330 ns            047
skew, clk_core / clk_fe                 0.487 / 0.130 ns            047
clock layers                            100.00% of 280 nets         047
power, IR drop (VDD)                    38.56 mW, 0.058%            047
bin cycles, level 0                     1,316                       047
mutants, all / control                  28 of 30, 16 of 20          047
spare cells, spare check                1,089 in 53 clusters, pass  047
utilization without buffers             53.4%                       047
final DEF digest                        b55c15d6b36d                047
======================================  ==========================  =============

Release 1.6 (earlier layout)
----------------------------

Release 1.6 (``pda_eco2``) was first a metal-only change on release 1.5's
base layers, and it adds the core's guard against a stored descriptor level
of 3 (specification, section "Release 1.6: guard against a stored level of
3"). Every core unit takes the pass's level register, and a first bin whose
stored level reads 3 opens its pass at level 0. The cone takes five spare
cells of clusters 49 and 29 and reroutes 14 nets. Run 041's layout missed the
slew limit by 0.10 ns on the two long level nets to pda_product, and run 042
split them with two spare inverters and was signed off with its record.

======================================  ==========================  =============
Figure                                  Release 1.6                 Run
======================================  ==========================  =============
setup / hold                            +0.640 / +0.077 ns          042
cells added, removed, moved             0, 0, 0                     042
nets rerouted                           14 (bound 17)               042
masks changed                           Metal1 to Metal5, Via1-4    042
insertion, clk_core / clk_fe            2.383 / 1.544 ns            042
skew, clk_core / clk_fe                 0.283 / 0.141 ns            042
clock layers                            100.00% of 297 nets         042
power, IR drop (VDD)                    34.4 mW, 0.060%             042
mutants, all / control                  28 of 30, 16 of 20          042
final DEF digest                        ecbf4ab5f48b                042
======================================  ==========================  =============

The forced-upset test, which sign-off's gate simulation cannot take, passed
on release 1.6's RTL and both netlists and failed on release 1.5's RTL and
final netlist (runs 041 and 042).

Release 1.5: spare cells
------------------------

Release 1.5 (``pda_spare``) is a new base-layer layout of release 1.3's
function at 133 MHz with spare cells, on release 1.3's outline and pins, so
that the next release can fix a fault in metal alone. It is the build of
commit 86893a6 (run records 039 and 040).

We placed 53 clusters of 19 or 21 cells (1,089 spares, 2.4% of the cell
area) on a grid over the standard-cell area, and every standard cell is
within 193.4 um of one. A cluster holds these cells:

- two inverters, two NAND2 and two NOR2
- an AND2, OR2, XNOR2, MUX2, AOI21 and OAI21
- two scan flip-flops on clock roots of their own
- four tie-low cells and a tie-high with free slots
- two hold delay cells, where an SRAM's pin edge is within 200 um

A switch of the shared flow inserts them in a stage between global placement
and scan stitching, and only the release's make settings
(spare/pda_spare.mk) set it. Releases 1.2, 1.3 and 1.4 still rebuild to their
DEF digests with the changed scripts.

``signoff run signoff/pda_spare.toml`` ends SIGNOFF PASS, also with
``--release``, on the kit's current cell Liberty (revision 0.1.4) at every
corner. Its frozen table shows release 1.3's ports, pins, pin order and
outline, and the own checks and the spare check pass. The final DEF's
digest, 09cb6f32e49e, is among the released digests that ``make signoff``
checks, because a metal fix must fit the wafers made from this layout.

The specification's section "Spare cells and metal-only changes" derives the
grid and the mix and describes the procedure of the metal fix, which this
release does not carry out. The design review's section "Review of the
spare-cell plan" lists S-1 to S-10 with their tests.

.. figure:: img/pda_spare.png
   :width: 600

   Release 1.5 after routing (run 039, whose final DEF run 040 rebuilt to
   the same digest).

The history banks are in the west column, the FFT banks and the accumulator
in the east column, and the logic in the two bands and the central channel.
The vertical TopMetal1 supply straps can be seen, and the clock trunk is
drawn on its own Metal5 and TopMetal1 tracks. The 53 spare clusters, about
72 um of cells each, are too small to see at this scale.

Release 1.5 beside releases 1.3 and 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.5's figures are from runs 039 and 040 (the build of commit
86893a6), release 1.3's from run 030 and release 1.4's from runs 035 and 037.
Release 1.5 is timed on the kit's cell Liberty, revision 0.1.4, and the two
earlier releases on the open flow's copies, revision 0.1.3. Run 038 timed
releases 1.3 and 1.4 on 0.1.4 too, which gives the figures in brackets.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.3
     - Release 1.4 (150 MHz)
     - Release 1.5 (spares)
   * - setup, func, slow corner, derated
     - >= 0
     - +0.710 ns (+0.619)
     - +0.018 ns (-0.007)
     - +0.640 ns
   * - hold, fast corner
     - >= 0
     - +0.078 ns (+0.073)
     - +0.086 ns (+0.077)
     - +0.077 ns
   * - insertion delay, clk_core / clk_fe
     - <= 2.7 ns
     - 2.347 / 1.667 ns
     - 2.406 / 1.583 ns
     - 2.383 / 1.544 ns
   * - skew, clk_core / clk_fe
     - <= 0.6 ns
     - 0.270 / 0.235 ns
     - 0.488 / 0.315 ns
     - 0.282 / 0.141 ns
   * - clock wire above the last buffer level on Metal5 and TopMetal1 at 2x width
     - 100%
     - 100.00% (226 nets)
     - 100.00% (233 nets)
     - 100.00% (297 nets)
   * - static IR drop, worse rail
     - <= 3%
     - 0.052%
     - 0.058%
     - 0.060%
   * - utilization at first placement
     - 52%, reported on the frozen outline after release 1.3
     - 52.5%
     - 52.5%
     - 53.1%
   * - bin cycles, level 0
     - <= 1,450
     - 1,317
     - 1,316
     - 1,317
   * - outline, pins, pin order
     - release 1.3's
     -
     - unchanged
     - unchanged
   * - DRC, LVS, antennas, equivalence
     - clean
     - clean
     - clean
     - clean
   * - standard cells, area
     -
     - 37,882, 643,863 um^2
     - 38,424, 645,970 um^2
     - 39,153, 659,834 um^2
   * - power, workload, typical corner
     -
     - 32.5 mW
     - 36.1 mW at 150 MHz
     - 34.4 mW
   * - scan chains
     - intact
     - 7 of 674 or 675 flops, 1 of 505
     - intact
     - 7 of 688 or 689 flops, 1 of 515
   * - spare clusters, every cell within 200 um
     -
     - none
     - none
     - 53, largest distance 193.4 um
   * - spare cells, area
     - planned about 950, about 2%
     - none
     - none
     - 1,089, 15,764 um^2 (2.39%)
   * - spare check, every rule by kind
     - pass
     -
     -
     - pass, and fails on its three damaged copies

Release 1.4: the 150 MHz grade
------------------------------

Release 1.4 is superseded by release 1.7: it is signed off on the open
flow's copies of the cell Liberty (revision 0.1.3), not on the kit's current
files (revision 0.1.4), on which it misses setup by 6.7 ps. It stays
rebuildable at its digest, and ``make pda_150-handoff`` still writes its
views.

Release 1.4 (``pda_150``) is a new layout of release 1.3's function at
clk_core 6.666 ns on release 1.3's outline and pins. It is the build of
commit a51d51e (run records 035 and 037). The grade is built from release
1.3's patched sources in its own folder (``make pda_150-TARGET``, settings
in grade/pda_150.mk), with its own constraints in constraints/pda_150 and one
testbench patch.

No RTL change was needed. The core SRAMs are clocked from higher in their
clock trees than their capture registers (useful skew), and every signal pin
is placed as release 1.3 has it. ``signoff run signoff/pda_150.toml`` ends
SIGNOFF PASS, also with ``--release``. Its frozen table shows release 1.3's
ports, pins, pin order and outline, and the own checks pass on the grade's
database.

The specification's section "150 MHz speed grade" derives the budget, and
the design review's section "Review of the 150 MHz grade" lists what was
found and how it is covered. Timed on the kit's current cell Liberty instead
of the open flow's older copies, the grade misses setup by 7 ps at the slow
corner (run record 038). This is still open, and its fix is a later job.

.. figure:: img/pda_150.png
   :width: 600

   Release 1.4 after routing (run 037).

Figures of the grade
~~~~~~~~~~~~~~~~~~~~

Figures are from run 035 (the sign-off record in runs/signoff.csv), which
the release build of commit a51d51e repeated with the same final DEF
(run 037).

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Where
   * - setup, every mode, slow corner, 5% OCV and 6% end-of-life derate
     - >= 0 at 6.666 ns
     - +0.018 ns (func, u_hist_1_0's SRAM read), +1.702 ns (shift recovery)
     - sign-off, slack
   * - ready input m_axis_tready, 3.0 ns outside
     - >= 0
     - +0.094 ns
     - sign-off timing report
   * - hold, slow and fast corners, unaged
     - >= 0
     - +0.086 ns (fast), +0.256 ns (slow)
     - sign-off, slack
   * - crossings and reset inputs
     - within 6.6 ns
     - met
     - sign-off, exceptions and slack
   * - insertion delay, clk_core / clk_fe
     - <= 2.7 ns
     - 2.406 / 1.583 ns
     - ``make pda_150-check-clocks``
   * - skew, clk_core / clk_fe (SRAM clock pins counted)
     - <= 0.6 ns
     - 0.488 / 0.315 ns
     - ``make pda_150-check-clocks``
   * - clock wire above the last buffer level on Metal5 and TopMetal1 at 2x width
     - 100%
     - 100.00% of 79,030 um (233 nets)
     - ``make pda_150-check-clock-layers``
   * - nothing but clock trunks above Metal5, nothing on TopMetal2
     - 0 nets
     - 0 nets
     - ``make pda_150-check-top-layers``
   * - static IR drop, per rail
     - <= 3%
     - 0.058% (VDD), 0.053% (VSS)
     - sign-off, ir
   * - outline, pins, pin order
     - release 1.3's
     - unchanged
     - sign-off, frozen and goals; ``make handoff-pins``
   * - utilization at first placement, on the frozen outline
     - reported
     - 52.5%
     - ``make pda_150-check-utilization``
   * - bin cycles within a pass, every level
     - <= 1,450
     - 1,316 (levels 1 and 2: 1,189 and 1,061)
     - testbench at 6.666 ns, ``+test=workload``
   * - DRC, LVS, antennas, router checks, equivalence
     - clean
     - clean
     - sign-off
   * - mutants caught, all / control
     - 85% / 70%
     - 93% / 80%
     - sign-off
   * - coverage, lines / branches
     - 90%
     - 99.87% / 99.76%
     - sign-off
   * - power, workload at 150 MHz
     -
     - 36.1 mW, leakage 9.3 uW
     - sign-off, power
   * - instances, standard-cell area
     -
     - 31,729 synthesized, 38,424 placed, 645,970 um^2
     - sign-off, size and placement
   * - scan shift through all 8 chains
     - intact
     - intact
     - ``make pda_150-check-scan-shift``

Release 1.3: the level-3 ECO
----------------------------

Release 1.3 (``pda_eco1``) makes a configuration packet of level 3
malformed, where earlier releases took the level as 2 (interface
specification, section "Input packets"). It is the build of commit c607198.
Run 030 ran ``make signoff`` and ``make handoff`` from a clean checkout, then
``signoff run signoff/pda_eco1.toml --release``.

The release is an ECO on release 1.2's routed database. The released RTL,
testbench, model, vectors and flow scripts are unchanged, and the change
lives as patches in eco/level3. A scripted stage copies the changed logic
into release 1.2's final database, places the new cells around fixed ones
and routes the touched nets again (run record 029). ``make signoff`` signs
off both releases. The sign-off command ends SIGNOFF PASS for ``pda``
(release 1.2) and for ``pda_eco1`` (release 1.3), the own checks pass on both
databases, and signoff/pending is empty.

.. figure:: img/pda.png
   :width: 600

   Release 1.3 after routing (run 030).

Figures at 133 MHz
~~~~~~~~~~~~~~~~~~

DATA_WIDTH is 12. Figures are from the release 1.3 build of commit c607198
(run 030, with the sign-off figures recorded in runs/signoff.csv), unless
the last column names another run. Later commits gave the shared flow
scripts switches that only the 150 MHz grade sets, and the build of commit
a51d51e rebuilt releases 1.2 and 1.3 with their signed-off DEF digests
(run 037).

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Where
   * - setup, every mode, slow corner, 5% OCV and 6% end-of-life derate at every corner
     - >= 0
     - +0.710 ns (func), +2.829 ns (shift)
     - sign-off, slack
   * - hold, every mode, slow and fast corners, unaged
     - >= 0
     - +0.078 ns (fast), +0.267 ns (slow)
     - sign-off, slack
   * - transition, data and clock nets
     - 1.0 ns, 0.5 ns
     - met
     - sign-off, electrical
   * - insertion delay, clk_core / clk_fe
     - <= 2.7 ns
     - 2.347 / 1.667 ns
     - ``make check-clocks``
   * - skew, clk_core / clk_fe
     - <= 0.6 ns
     - 0.270 / 0.235 ns
     - ``make check-clocks``
   * - clock wire above the last buffer level on Metal5 and TopMetal1 at 2x width
     - 100%
     - 100.00%, 0.0 um of 80,630 um off (226 nets)
     - ``make check-clock-layers``
   * - nothing but clock trunks above Metal5, nothing on TopMetal2
     - 0 nets
     - 0 nets
     - ``make check-top-layers``
   * - static IR drop, per rail
     - <= 3%
     - 0.052% (VDD), 0.047% (VSS)
     - sign-off, ir
   * - outline
     - 3:2, 52% starting utilization
     - die 1,916.64 x 1,277.64 um (2,448,776 um^2, 0.18 um wider than 3:2), 52.2% at the floorplan, 52.5% at first placement
     - sign-off, goals; ``make check-utilization``
   * - bin cycles within a pass, every level
     - <= 1,450
     - 1,317 (levels 1 and 2: 1,189 and 1,062)
     - testbench ``+test=workload``
   * - pass boundary, last bin start to next pass's first
     -
     - 1,717; the port sees one stall of 1,718 a pass (FIGURE pass_cycles and
       port_bin_cycles of the workload run at commit 79b9197)
     - testbench ``+test=workload``
   * - instances
     - about 31,000
     - 31,569 synthesized (release 1.2); 37,882 in the layout with the clock tree, repair, hold buffers and tie cells (37,872 in release 1.2, 42,871 in release 1.1)
     - sign-off, size and placement
   * - DRC, LVS, antennas, router checks
     - clean
     - clean
     - sign-off
   * - mutants caught, all / control
     - 85% / 70%
     - 93% / 80% (28 of 30, 16 of 20)
     - sign-off
   * - coverage, lines / branches
     - 90%
     - 99.87% / 99.76%
     - sign-off
   * - power, workload at 133 MHz
     -
     - 32.5 mW, leakage 9.2 uW (release 1.2 the same, release 1.1: 32.4 mW, 9.6 uW)
     - sign-off, power
   * - standard-cell area
     -
     - 643,863 um^2 (release 1.2: 643,782 um^2, release 1.1: 681,837 um^2)
     - sign-off, placement
   * - scan shift through all 8 chains
     - intact
     - intact (7 chains of 674 or 675 flops on clk_core, 505 on clk_fe)
     - ``make check-scan-shift``
   * - ECO: start cells moved
     - 0
     - 0
     - sign-off, frozen and goals
   * - ECO: cells added
     - at most 40
     - 14 (and 4 gates removed)
     - sign-off, frozen and goals
   * - ECO: nets rerouted
     - at most 200
     - 42
     - sign-off, frozen and goals
   * - ECO: ports, pins, pin order, outline, clock tree, placement of release 1.2
     - unchanged
     - unchanged (the 4 removed gates excepted)
     - sign-off, frozen

Releases 1.2 and 1.1
--------------------

Release 1.2, the base of the ECO, is the build of commit 515061d (run 028).
The same ``make`` rebuilds its database with the same DEF digest
(47f6979aa26e). Release 1.2 took 4,999 cells (11.7%) and 38,056 um^2 (5.6%)
of standard-cell area out of release 1.1 on the same die. The area work's
own targets, 5,000 cells and 6%, were missed by a little, and this is still
open.

Release 1.1, the first signed-off release, is the build of commit 1ee0be1
(run 022).

RTL freeze
----------

The RTL was frozen at commit 3b36578 and changed once since, at commit
991a9ae, because the directed test reset_fe_pass_end showed that a front-end
reset lost a pass that had ended at the ports (design review, finding R-7).
Equivalence, mutants and coverage were run again on it. The outline follows
the frozen netlist, in which cells, scan flops and SRAMs fill 52% of the core
at the floorplan.

Release 1.3 leaves rtl/ as it is and changes the front end only through the
patch eco/level3/rtl.patch, and sign-off's equivalence and RTL checks hold
the ECO's layout to it.

Cell Liberty
------------

The SRAM timing comes from the kit's slow, typical and fast Liberty views of
the macro, which the sign-off times as given. Releases 1.2, 1.3 and 1.4 were
signed off on the open flow's copies of the cell Liberty (revision 0.1.3),
the sign-off's default, while the flow takes the kit's (revision 0.1.4),
which is 4 to 6% slower per cell (run 016). Their hand-off timing models are
built from 0.1.3.

Release 1.5 is signed off on the kit's files at every corner, named in the
corner entries of its configuration, so that layout and sign-off time one
revision. Its hand-off models are built from them too.

Builds and checks
-----------------

CI
~~

``make ci`` runs the reference model's tests and the ECO patch finder's, the
functional sign-off checks (lock, design, testbench, mutants, coverage) of
release 1.2 and of release 1.3's patched copy with its vectors generated
again, the four-state reset check, and the bound gate and accumulator checks
with their self-test. It then runs the flow through global and detailed
placement with its checks, the floorplan and scan check, equivalence of the
placed netlist with the RTL, and the early sign-off on the placed design.

The 150 MHz grade gets the same. These are its lock, design and testbench at
6.666 ns, its flow through placement with its own SDC and checks, its
floorplan check, equivalence and the early sign-off. Mutants and coverage
will join once its RTL differs from release 1.3's, which it does not today.

Release 1.5 gets its lock and design, because its testbench is release
1.3's, which runs above. It also gets its flow through placement with the
spares inserted, the floorplan check, the spare check on the placed design
and on its three damaged copies, equivalence and the early sign-off.

CI leaves the clock tree, routing, the ECO stages, the full sign-off of
every level, the own layout checks and the hand-off views to
``make signoff``. In a fresh clone of commit 9a32ab9 with an empty HOME,
``bash .ci/run`` passed its 23 steps in 16 minutes.

Sign-off and hand-off
~~~~~~~~~~~~~~~~~~~~~

``make signoff`` rebuilds everything from a clean checkout to GDS. It runs
release 1.2's flow with its timing ECO stage, release 1.3's functional ECO on
that database, the 150 MHz grade's own layout and release 1.5's layout with
spares. It checks that all four rebuilt to their signed-off DEF digests
(``make release-digests``, and ``make release-digests-fault``, which must
see each changed copy fail). It then runs the whole sign-off and the
project's own checks (signoff/own_checks.sh, with the spare check on release
1.5) on all four, which tolerate only the misses listed in signoff/pending.
From a clean checkout of commit 86893a6, ``make signoff SIGNOFF_CORES=8``
took 105 minutes (run record 040).

``make handoff`` writes release 1.5's views for chip integration into
build/handoff/. ``make handoff RELEASE=1.3`` and ``RELEASE=1.2`` write the
earlier releases' views into build/handoff-1.3/ and build/handoff-1.2/, and
``make pda_150-handoff`` writes the grade's into build/handoff-pda_150/. The
integration notes describe every view.

Make targets
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``make synth``, ``make place``, ``make cts``, ``make route``, ``make eco``, ``make final``
     - the flow by stage; each stage saves a database and is redone only when its inputs' content changes
   * - ``make handoff``
     - GDS, LEF, Liberty at three corners, netlists, SPEF, stand-alone SDC and the spare map from release 1.5's final layout (``RELEASE=1.3`` or ``RELEASE=1.2`` for the earlier releases')
   * - ``make eco1-src``, ``make eco1-vectors``
     - the patched copy of sources, bench, model and vectors under build/eco1/src, and the check that its vectors come out of the patched generator
   * - ``make eco1``, ``make eco1-final``
     - release 1.3's ECO stage on release 1.2's final database, and its views, timing and paths through the new cells
   * - ``make handoff-compare``
     - the timing arcs that moved from release 1.2's models to release 1.3's, and from release 1.3's to the grade's and to release 1.5's
   * - ``make pda_150-TARGET``
     - any target for the 150 MHz grade (``make GRADE=pda_150 TARGET``), in build/pda_150, for example ``pda_150-final``, ``pda_150-signoff-grade``, ``pda_150-handoff``
   * - ``make pda_spare-TARGET``
     - any target for release 1.5 with spares (``make GRADE=pda_spare TARGET``), in build/pda_spare, for example ``pda_spare-final``, ``pda_spare-signoff-spare``, ``pda_spare-check-spares``, ``pda_spare-check-spares-fault``
   * - ``make handoff-pins``, ``make handoff-pins-fault``
     - the grade's and release 1.5's LEF against release 1.3's in size and pins, and the same check on a copy with one pin moved, which must fail
   * - ``make release-digests``, ``make release-digests-fault``
     - releases 1.2 to 1.5 against their signed-off DEF digests, and the check on a changed copy of each, which must fail
   * - ``make equivalence``
     - proves the placed netlist equal to the RTL
   * - ``make floorplan-check``
     - holds the placed design to the floorplan and scan targets
   * - ``make own-checks``, ``make own-checks-faults``
     - the own layout checks, and each one's run on a damaged copy, which must fail
   * - ``make trunk-check``, ``make trunk-check-fault``
     - the drawn trunk's wiring check, and its run on a copy with the trunk moved to Metal4, which must fail
   * - ``make report-clocks``
     - insertion delay, skew and worst clock transition per clock at the slow, typical and fast corners
   * - ``make early``
     - sign-off's early checks on the placed DEF
   * - ``make -f tb/checks.mk checks selftest``
     - every testbench run with the bound gate and accumulator checks, and their self-test
   * - ``python3 model/gen_cases.py``
     - regenerates the testbench's vectors from the reference model

Build results go to build/, which may be a link to a cache folder, and
nothing in it is committed. The stage stamps hold the layout tool's thread
count, so a build made with another ``LAYOUT_THREADS`` is redone from
synthesis.

Folders
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Folder
     - Contents
   * - ``rtl/``
     - SystemVerilog, one module per file; ``pda.sv`` is the top
   * - ``tb/``
     - the self-checking top-level testbench, the four-state check, the bound checks, the scan shift bench
   * - ``model/``
     - bit-accurate reference model, table computations, vector and ROM generators
   * - ``tests/``
     - model tests and the CI driver; ``tests/cases/`` holds the generated vectors
   * - ``eco/``
     - release 1.3's change as patches to the released sources, bench and model, its vectors, and the make rules of the ECO
   * - ``constraints/``
     - SDC for the modes ``func`` and ``shift``; ``constraints/pda_150/`` holds the grade's
   * - ``grade/``
     - the 150 MHz grade's make settings, its design description writer and its testbench patch (grade/README.rst)
   * - ``spare/``
     - release 1.5's make settings, its spare check's and spare map's rules
   * - ``flow/``
     - grade script, layout scripts by stage, the drawn clock trunk, hand-off scripts, flow and layout checks
   * - ``tools/``
     - everything specific to the synthesis, layout, simulation and equivalence tools
   * - ``signoff/``
     - sign-off configurations of release 1.2 (``pda``), release 1.3 (``pda_eco1``), the 150 MHz grade (``pda_150``) and release 1.5 (``pda_spare``), analysis configurations in ``signoff/analysis/``, the specification's locked limits, the pending list, the own-check runner
   * - ``doc/``
     - the specification, the interface specification, integration notes, design review, verification, releases
   * - ``runs/``
     - the table of runs, a record of each run that decided something, the sign-off record

