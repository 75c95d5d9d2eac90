043: release 1.6's hand-off views, utilization and the masks trial
=================================================================

Run 043 works on run 042's build of release 1.6 (final DEF ecbf4ab5f48b) with
the scripts of commit 77b1e34. It writes release 1.6's hand-off views, measures
utilization again for every release by one method, tries the fewest-layer
routing of the metal fix, and times CI alone on an idle machine.

Hand-off views
--------------

``make handoff`` now writes release 1.6's views into build/handoff (release
1.5's moved to build/handoff-1.5, which ``make handoff RELEASE=1.5`` writes).
Every view read back::

    LEF: macro pda, class BLOCK, 1916.64 x 1277.64 um, 95 pins (VDD POWER on TopMetal1, VSS GROUND on TopMetal1), ...
    DEF: design pda, die 1916.64 x 1277.64 um, 123956 instances, 38887 nets, 95 pins
    GDS: top cell pda, 1916.64 x 1277.64 um from (0.00, 0.00), 81 cells placed in it, 33 layers
    netlist, SPEF, SDC: pda_func.sdc at slow, 39160 instances, 1006 drivers without parasitics, setup WNS 0.640 ns, hold WNS 0.273 ns
    netlist, SPEF, SDC: pda_func.sdc at typical, ..., setup WNS 2.102 ns, hold WNS 0.145 ns
    netlist, SPEF, SDC: pda_func.sdc at fast, ..., setup WNS 2.860 ns, hold WNS 0.074 ns
    netlist, SPEF, SDC: pda_shift.sdc at slow, ..., setup WNS 2.104 ns, hold WNS 0.273 ns
    sign-off PASS of build/eco2/final/pda.def ecbf4ab5f48b, build/signoff/pda_eco2

``make handoff-pins`` found the LEFs of the grade, release 1.5 and release 1.6
equal to release 1.3's (95 pins, 0 differences each) and failed, as it must,
on the copy of release 1.6's LEF with clk_core moved by a site. Release 1.6's
LEF holds exactly the lines of release 1.5's, with the two supply pins first.
``make handoff-compare`` from release 1.5 to release 1.6::

    handoff-1.5 to handoff, slow_1p08V_125C
    m_axis_tdata[12]     clk_core     rising_edge        cell_fall           4.3682    4.3774  +0.0091
    m_axis_tdata[12]     clk_core     rising_edge        cell_rise           4.6145    4.6245  +0.0100
    m_axis_tdata[16]     clk_core     rising_edge        cell_fall           4.4105    4.4033  -0.0072
    m_axis_tdata[16]     clk_core     rising_edge        cell_rise           4.6464    4.6377  -0.0087
    366 arcs, 4 moved by more than 0.001 ns, largest change 0.0100 ns, 0 in one model only

The typical and fast corners move the same four arcs by at most 5.9 and 3.2
ps. The cause of these two outputs' change was not traced. The clock table and
the clock and budget lines of the SDC equal release 1.5's. The spare map marks
the five cells that the fix uses (integration notes, section "Release 1.6:
metal-only fix").

Utilization
-----------

The own utilization figure read 53.1% for release 1.5 (run 039) and 53.7% for
release 1.6 (run 042) on layouts with the same cells. The two measurements
read different databases: release 1.5's own checks took the detailed placement
by default, and release 1.6's took its final database, which holds the clock
tree, 569 more delay cells of hold repair, 696 inverters of repair and resized
cells. On the final databases of releases 1.5 and 1.6 the counts are equal,
master by master. The check now reads every release's final database, and
leaves out delay cells as well as buffers, since synthesis makes neither.
Read again by ``make check-utilization`` on each final database:

=======  =======================  ==============================  ================
Release  Database                 Without the layout's buffers    With them
                                  and delay cells
=======  =======================  ==============================  ================
1.2      build/pda/final          52.5%                           55.4%
1.3      build/eco1/final         52.5%                           55.4%
1.4      build/pda_150/final      52.7% (reported)                55.5%
1.5      build/pda_spare/final    53.3% (reported)                56.0%
1.6      build/eco2/final         53.3% (reported)                56.0%
=======  =======================  ==============================  ================

Releases 1.2 and 1.3 stay within the specification's 52% and 2 points. The
floorplan check at detailed placement, which CI runs, is unchanged apart from
leaving out the spares' delay cells.

Masks trial
-----------

``make eco2-masks-trial`` routes release 1.6's 14 changed nets again in the
scratch session on release 1.5's base, with the signal layers limited to
Metal1 and Metal2, then up to Metal3, and so on, and compares the first clean
result's GDS with release 1.5's::

    trial Metal1-Metal2: 3 routing violations, 0 antenna violations
    trial Metal1-Metal3: 0 routing violations, 0 antenna violations
    eco_splice: 14 nets spliced into build/eco2/trial/Metal3/final/pda.def
    Layer     Name                   Level        Only in base  Only in changed
    8/0       Metal1.drawing         metal                  24               29
    10/0      Metal2.drawing         metal                 106              318
    19/0      Via1.drawing           metal                  18               23
    29/0      Via2.drawing           metal                  35              129
    30/0      Metal3.drawing         metal                  96              271
    49/0      Via3.drawing           metal                  19                0
    50/0      Metal4.drawing         metal                  49                0
    66/0      Via4.drawing           metal                   9                0
    67/0      Metal5.drawing         metal                  24                0
    PASS: 9 layers differ, none below Metal1

Metal1 to Metal3 carry the new wiring cleanly, but the mask count stays at
nine. Via3 to Metal5 differ only by shapes that release 1.5 has and the trial
has not: the old wiring of the changed nets, which the fix removes whole
before routing them again. The count is therefore set by the layers that the
changed nets used before, not by the layers that the new wiring needs. Fewer
masks need the unchanged part of each old net kept, with only the pieces to
moved pins removed and added. That was not tried. Release 1.6's signed-off
database is unchanged by the trial.

CI alone
--------

Alone on an idle machine, ``bash .ci/run`` with CI=true and no HOME took 1387
s for its 27 steps in a fresh clone of db6b58d. The steps now run in three
lanes side by side: the flow lane holds every step that runs make on the
layout's folders, with the layout's 8 threads, and two bench lanes run
sign-off's function checks with 3 jobs each on the patched copies that the
first steps write. Lock, design and bench run for every configuration,
mutants and coverage for release 1.6's patched RTL, which holds every module
of the earlier releases. Those of releases 1.2 and 1.3 run in ``make signoff``.
In a fresh clone of f06d786, alone on the machine, the 28 steps passed in
699 s. The longest lane is the second bench lane (the grade's bench in 89 s,
release 1.6's function checks with mutants in 552 s). A copy of the script
with one step made to fail, and one with a lane ended early, each ended with
a failed count and exit 1.
