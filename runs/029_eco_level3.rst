029: the level-3 ECO on release 1.2's routed database
=====================================================

Release 1.3 makes a configuration packet of level 3 malformed (interface
specification, section "Input packets"). The change is an ECO: release 1.2's
RTL, scripts and database stay as they are, and the change is a patch on the
final routed database that ``make`` rebuilds from the frozen scripts. This
run is the ECO as first built and signed off in the working tree, on a
rebuild of release 1.2 whose final DEF has run 028's digest (47f6979aa26e).
Run 030 repeats everything from a clean checkout.

The netlist edit
----------------

The patched RTL is synthesized as the release's was (31,650 cells, against
31,569, since synthesis restructures the changed module). flow/eco_patch.py
pairs registers by name, gives every net of both netlists its values under
4,096 random register states and inputs, and finds the two registers whose
next state changed. Their new logic is copied from the patched netlist, cell
by cell back from the D pin, until a net is met that the routed netlist
already has (18 nets reused), and the four gates left driving nothing are
removed. Its own simulation of the patched netlist then gives both registers
their new function and every other register its old one::

    registers changed: 2 (u_ingest.pass_active$_DFFE_PP0P_, u_ingest.pass_level[0]$_DFFE_PP0P_)
    cells added: 14, removed: 4, nets reused: 18
      add eco1_cell0  sg13g2_inv_1    A=eco1_net1 Y=eco1_net0
      add eco1_cell1  sg13g2_a22oi_1  A1=_01602_ A2=eco1_net2 B1=eco1_net8 B2=eco1_net9 Y=eco1_net1
      add eco1_cell2  sg13g2_a21oi_1  A1=_00651_ A2=_01570_ B1=eco1_net3 Y=eco1_net2
      add eco1_cell3  sg13g2_nand3_1  A=_02989_ B=eco1_net4 C=_00502_ Y=eco1_net3
      add eco1_cell4  sg13g2_nand2_1  A=eco1_net5 B=_01601_ Y=eco1_net4
      add eco1_cell5  sg13g2_a21oi_1  A1=eco1_net6 A2=eco1_net7 B1=_00505_ Y=eco1_net5
      add eco1_cell6  sg13g2_nand3_1  A=_00501_ B=_02996_ C=_03000_ Y=eco1_net6
      add eco1_cell7  sg13g2_nand3_1  A=u_ingest.pass_level[0] B=u_ingest.pass_level[1] C=_00500_ Y=eco1_net7
      add eco1_cell8  sg13g2_nor2b_1  A=eco1_net5 B_N=_01601_ Y=eco1_net8
      add eco1_cell9  sg13g2_nor2_1   A=eco1_net10 B=eco1_net12 Y=eco1_net9
      add eco1_cell10 sg13g2_o21ai_1  A1=u_ingest.config_valid A2=_00501_ B1=eco1_net11 Y=eco1_net10
      add eco1_cell11 sg13g2_nor2_1   A=_00650_ B=_00505_ Y=eco1_net11
      add eco1_cell12 sg13g2_inv_1    A=_01599_ Y=eco1_net12
      add eco1_cell13 sg13g2_o21ai_1  A1=_02994_ A2=_02989_ B1=_02999_ Y=eco1_net13
      connect u_ingest.pass_active$_DFFE_PP0P_/D to eco1_net0 (was _26576_)
      connect u_ingest.pass_level[0]$_DFFE_PP0P_/D to eco1_net13 (was _03002_)
      remove _29322_ sg13g2_nand2_1, _29321_ sg13g2_nand3_1, _52896_ sg13g2_a22oi_1, _40149_ sg13g2_nand2_1

eco1_cell7 is the new rule's own term (both level bits and the framing
signal), eco1_cell13 stores the level as sent, and the rest rebuilds
pass_active's next state around it. No flop is added, so no scan chain
changes.

The first layout of the patch broke Liberty's fanout limit of 8 at
sign-off: ``_26819_/X 9 (at most 8)``, because two new cells loaded the
net _00499_. The patch finder now moves new loads that would take a net over
the limit to a net of the same function with room, or to a buffer of their
own. Here they went to _00501_, a buffered copy of the same signal, and no
cell was added for it.

flow/pda/eco_functional.tcl applies the patch on release 1.2's
build/pda/final/pda.odb. Fill is taken out, every start cell is locked, each
new cell starts at the middle of the pins it joins and only the new cells are
legalized. The nets whose pins changed lose their wires (36), the router
routes them with the drawn clock trunk held as special wiring, and fill goes
back. The detailed router ended with 0 violations in about a second, and the
antenna check found none.

Frozen figures and timing
-------------------------

Sign-off's comparison with release 1.2's final DEF (``[frozen]`` of
signoff/pda_eco1.toml)::

    pass ports: 0 changes          pass pins: 0 changes       pass pin_order: 0 changes
    pass outline: 0 changes        pass clock_tree: 0 changes
    pass placement (frozen.except allows 4 changes: the removed gates)
    figures: cells_added=14 cells_removed=4 cells_resized=0 cells_moved=0 nets_rerouted=42

===================  ===========  ===========  ===========
Target               Limit        Measured     Check
===================  ===========  ===========  ===========
cells_moved          0            0            goals
cells_added          at most 40   14           goals
nets_rerouted        at most 200  42           goals
===================  ===========  ===========  ===========

The router rerouted 6 nets more than the 36 whose pins changed. No repair
was needed after the edit. Paths through the new cells, on the flow's own
extraction (``make eco1-final``, build/eco1/reports/eco_functional_through.txt)::

    func slow  setup +5.159 ns (u_ingest.u_buffer.read_slot to u_ingest.pass_active/D),
               hold +0.904 ns (u_ingest.pass_level[0] to itself)
    func fast  setup +7.898 ns (same path), hold +0.316 ns (same path)

Sign-off's worst slacks did not move beyond a picosecond:

=======================  ===========  ===========
Figure (sign-off)        Release 1.2  Release 1.3
=======================  ===========  ===========
setup, func slow         +0.7095 ns   +0.7095 ns
hold, func fast          +0.0781 ns   +0.0781 ns
hold, func slow          +0.2642 ns   +0.2669 ns
placed cells             37,872       37,882
standard-cell area       643,782 um2  643,863 um2
wire length              1,814,326 um 1,815,381 um
power, workload          32.518 mW    32.520 mW
=======================  ===========  ===========

Sign-off and own checks
-----------------------

``signoff run signoff/pda.toml -j 4`` on the same release 1.2 build::

    SIGNOFF PASS pda: 30 passed; not applicable: frozen, rebuilt, levels, faults

``signoff run signoff/pda_eco1.toml --record -j 8`` on the ECO's layout and
the patched copy::

    PASS  bench        16 of 16 items passed
    PASS  mutants      2 of 2 items passed
    PASS  faults       2 of 2 items passed
    PASS  goals        6 of 6 items passed
    SIGNOFF PASS pda_eco1: 31 passed; not applicable: rebuilt, levels, record

Equivalence (equiv) compares the ECO's layout with the patched RTL's
synthesized netlist, and rtl with the patched RTL; both passed. The faults
are the two mutants of the new rule that the configuration plants. The own
checks on each database (``signoff/own_checks.sh``, 8 of 8 passed on both)::

    ECO's layout, OWN_CHECKS_OUT=build/checks-eco1:
    PASS  clock_insertion_core  2.347 ns      PASS  clock_skew_core  0.270 ns
    PASS  clock_insertion_fe    1.667 ns      PASS  clock_skew_fe    0.235 ns
    PASS  clock_layers  100.00% of 80630 um of 226 trunk nets (0 unrouted, 0.0 um off the rule)
    PASS  top_layers  no net above its highest layer
    PASS  utilization  53.0% without the layout's 57359 um2 of buffers, 55.4% with them
    PASS  scan_shift  all 8 chains intact

The utilization here is measured on the routed ECO database, whose
buffers include the clock tree and whose logic includes the hold cells, so
it reads 0.5 points above release 1.2's 52.5% at detailed placement.

The seven cells of run 027
--------------------------

Record 027 gave run 027 37,879 cells by class and sign-off 37,872 placed
cells. flow/cell_classes.py on the same layout (this run's rebuild of
release 1.2, with run 027's DEF digest) gives 37,872 cells without fill,
which are exactly its class rows, and 7 cells of class SRAM besides. The
37,879 of record 027 counted every component of the DEF but fill, the seven
SRAM macros with them, while its class rows and sign-off's placed-cell count
leave the macros out. Counted alike, run 027 has 37,872 cells, and the cells
taken out against release 1.1 are 4,999 by either count. Record 027's area
total is right, since it leaves the macros out. The release 1.1 column of
that table has a similar gap of one cell between its rows (42,870) and its
total (42,871), which was not traced: release 1.1's layout was not rebuilt.

Not run
-------

The density rules of the DRC deck, an ATPG run and chip-level timing with
the views were not run. No test injects an upset into a stored descriptor
(design review, L-15).
