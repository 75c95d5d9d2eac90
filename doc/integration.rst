Integration notes
=================

``pda`` is a flat hard block of 1,916.64 x 1,277.64 um for the SAR processor
chip. It takes two clocks from the chip's clock generator, one supply and
ground on its TopMetal1 straps, and the two AXI4-Stream links on its west
and east edges. ``make handoff`` writes every view that the chip needs from
the final routed database of the current 133 MHz release, release 1.6;
``make pda_150_spare-handoff``
writes those of the current 150 MHz release, release 1.7. The figures below
are those of release 1.2's layout (run 028, the build of commit 515061d),
from its sign-off and from ``make handoff`` on it, unless a table names
another run. The sections on releases 1.3 to 1.7 give what each changed.


Outline and pins
----------------

The die's origin is its southwest corner, and the block is placed unturned.
The core lies 10.08 um inside the west and east edges and 11.34 um inside
the south and north edges. Every signal pin sits on the die edge, 0.72 um
deep and 0.2 um wide on Metal2 (south edge) or Metal3 (west and east
edges). The clock pins are 3.28 x 4 um on TopMetal1. The offset is the
pin's centre along its edge, from the southwest corner.

Layout of run 028 (unchanged from run 020), table written by flow/handoff/pin_map.py from the DEF:

==================  ======  ======  =========  ==============================================
Port                Dir     Edge    Layer      Offset (um)
==================  ======  ======  =========  ==============================================
clk_core            input   south   TopMetal1  51.80
clk_fe              input   south   TopMetal1  72.32
m_axis_tdata[31:0]  output  east    Metal3     433.02 to 501.06, 32 pins
m_axis_tlast        output  east    Metal3     490.14
m_axis_tready       input   east    Metal3     491.82
m_axis_tvalid       output  east    Metal3     495.18
rst_core_n          input   south   Metal2     983.52
rst_fe_n            input   south   Metal2     969.12
s_axis_tdata[31:0]  input   west    Metal3     579.18 to 610.26, 32 pins
s_axis_tlast        input   west    Metal3     599.34
s_axis_tready       output  west    Metal3     600.18
s_axis_tuser        input   west    Metal3     602.70
s_axis_tvalid       input   west    Metal3     603.54
scan_en             input   south   Metal2     1068.00
scan_in[7:0]        input   south   Metal2     807.84 to 1889.76, 8 pins
scan_out[7:0]       output  south   Metal2     917.28 to 924.00, pitch 0.96
test_mode           input   south   Metal2     978.72
VDD                 inout   straps  TopMetal1  x 66.78 to 1881.18, pitch 75.60, 25 of 4.00 um
VSS                 inout   straps  TopMetal1  x 28.98 to 1843.38, pitch 75.60, 25 of 4.00 um
==================  ======  ======  =========  ==============================================

The bits of a bus are not in order along the edge. Their offsets are in the
map with a row for each bit (build/handoff/reports/pin_map_bits.rst) and in
the LEF. scan_in[5] to scan_in[7] lie at the southeast corner, the other
five scan inputs near the resets.


Clocks
------

clk_core (133 MHz) and clk_fe (100 MHz) are asynchronous to each other, and
the block contains every synchronizer it needs. Each pin drives one root
buffer, and the models give 18.3 fF on clk_core and 20.6 fF on clk_fe. The
block's trees start at the pins. The chip's tree should balance each pin to
the mean arrival at the block's registers, which is also what the port
budgets count from.

Arrival of the rising edge at the registers' clock pins, from the pin, with
the SDC's derates and its sg13g2_buf_4 driver on the pin (run 028, with
sign-off's parasitics):

========  ===============  =========  =======  ========  ======
Clock     Corner           Registers  Mean     Earliest  Latest
========  ===============  =========  =======  ========  ======
clk_core  slow_1p08V_125C  4,723      1.973    1.726     2.236
clk_core  typ_1p20V_25C    4,723      1.250    1.082     1.416
clk_core  fast_1p32V_m40C  4,723      0.845    0.726     0.964
clk_fe    slow_1p08V_125C  505        1.369    1.178     1.552
clk_fe    typ_1p20V_25C    505        0.853    0.738     0.961
clk_fe    fast_1p32V_m40C  505        0.566    0.496     0.632
========  ===============  =========  =======  ========  ======

Times are in ns. The Liberty models carry the clock tree as min and max clock
tree paths over the pin's transition, and their port checks and
clock-to-output arcs include the insertion delay. In scan shift both clocks
run at 25 MHz.


Port budgets
------------

Each input expects a driver no weaker than sg13g2_buf_4, and each output
drives up to 10 fF. The budgets are what the chip may take outside the
block, counted from the mean clock arrival at the block's port registers.

=====================================  ========  ==========  ==========
Ports                                  Clock     Input (ns)  Output (ns)
=====================================  ========  ==========  ==========
s_axis_tdata, tuser, tlast, tvalid     clk_fe    4.5
s_axis_tready                          clk_fe                5.0
m_axis_tready                          clk_core  3.0
m_axis_tdata, tlast, tvalid            clk_core              3.0
scan_in, scan_out, in shift            own       16.0        16.0
=====================================  ========  ==========  ==========

Every minimum delay is 0. In the functional mode the scan ports carry the
result stream's 3.0 ns on their own clocks, so that no endpoint is left
untimed, and in shift the stream ports keep their functional budgets.

The block's SDC writes these against a register near the mean arrival. The
hand-off SDC gives the same budgets as plain delays from the clock pin, as
sign-off's timer counts them on the final layout at each corner: an input's
maximum is its budget plus the late arrival at the reference register and
its minimum the early arrival, an output's maximum is its budget less the
late arrival and its minimum the early arrival with a minus sign. Run 028's
figures for release 1.2:

==============================  ======  =======  =====
Delay, from the clock pin (ns)  Slow    Typical  Fast
==============================  ======  =======  =====
s_axis inputs, max              5.975   5.419    5.109
s_axis inputs, min              1.263   0.788    0.523
s_axis_tready output, max       3.737   4.212    4.477
s_axis_tready output, min       -1.475  -0.919   -0.609
m_axis_tready input, max        5.124   4.345    3.908
m_axis_tready input, min        1.822   1.156    0.782
m_axis outputs, max             1.179   1.844    2.218
m_axis outputs, min             -2.124  -1.345   -0.908
==============================  ======  =======  =====

Until run 050 the outputs' delays were counted from the other edge of the
reference register's arrival, as the layout tool's timer counts them, so
output paths read up to 0.06 ns (release 1.2) and 0.29 ns (release 1.7)
tighter in the hand-off SDC than at sign-off, and release 1.7's ready input
12 ps kinder. Since run 050 the netlist, SPEF and hand-off SDC give
sign-off's port-path figures at every corner.


Resets
------

rst_core_n and rst_fe_n are active low and may be asserted asynchronously.
Each must stay low for at least 80 ns with both clocks running, as the
interface specification derives in its section "Resets". The block releases
each reset through a synchronizer in its own domain, so the chip times the
pins only for the delay bound of 7.5 ns that the block's SDC sets, with no
hold relation to either clock. The Liberty models still show a setup check
from each reset pin to its clock, and the chip should not hold the reset
source to it. The result stream's receiver must be reset with rst_core_n,
since a core reset cuts a result packet short. The header word of every
result packet carries a pass count, so a receiver that is not reset with the
block can still find the next packet start.

In test_mode each reset port drives its own domain's flops directly,
bypassing its reset synchronizer. The copy of each reset in the other domain
still passes its two-flop synchronizer.


Scan
----

Shift with scan_en = 1 and test_mode = 1 at up to 25 MHz. Both pins are 0
in functional operation. Chains of run 028's layout, as stitching recorded
them and the scan shift check flushed them:

======  ========================  ========  ========
Chain   Ports                     Clock     Flops
======  ========================  ========  ========
0 to 6  scan_in[i], scan_out[i]   clk_core  674 or 675
7       scan_in[7], scan_out[7]   clk_fe    505
======  ========================  ========  ========

The scan shift mode has no Liberty model of its own. The functional models
hold setup and hold checks on scan_in and clock-to-output arcs on scan_out
through the same clock trees (scan_en only holds the clock gates open), but
not the test_mode paths from the reset pins. Time shift at the chip with the
netlist, the SPEF and the hand-off SDC of the shift mode. At sign-off shift
met with 2.83 ns of setup and 0.08 ns of hold slack (run 028). The chains
keep the flops and ports that stitching gave them, but the clock stage orders
each chain's flops leaf by leaf (run 025).


Power
-----

The block's supply pins are 50 vertical TopMetal1 straps, 4 um wide at a
75.6 um pitch, VDD and VSS in turn (table above). They run nearly the
die's height, from y = 11.12 um to y = 1,266.52 um. The chip feeds them from its own horizontal
TopMetal2 straps, with a via stack at every crossing.

The block was signed off with ideal supplies at the crossings with TopMetal2
straps at a 100 um pitch for each rail: VDD at y = 50, 150, ... 1,250 um
(325 points) and VSS at y = 100, 200, ... 1,200 um (300 points). Sign-off's
static IR check of run 028, at the workload's 32.5 mW:

====  ==========  ====================  ==========================
Rail  Worst drop  Where                 Left of 3% (36 mV at 1.2 V)
====  ==========  ====================  ==========================
VDD   0.620 mV    clk_core_root_buffer  35.4 mV
VSS   0.565 mV    clk_core_root_buffer  35.4 mV
====  ==========  ====================  ==========================

The block takes 0.05% of the specification's 3% per rail. The chip's grid,
bumps and TopMetal2 straps add their drop on top, within what is left. A
coarser TopMetal2 pitch than the one assumed moves the block's own figure,
which must then be checked again.


Keep-outs and layer ownership
-----------------------------

Metal1 to TopMetal1 over the block belong to the block. Its LEF blocks each
of them over the whole die, except for one routing pitch around every pin,
so that the chip's router reaches the pins from outside the edge and the
supply straps from TopMetal2. TopMetal2 belongs to the chip, and the block
places nothing on it. The block's clock trunks run on TopMetal1 and Metal5
below it, and its timing saw nothing above TopMetal1, so the chip should
keep its TopMetal2 signal wires off the block and leave that layer to its
supply straps.


SRAMs
-----

The seven SRAMs (RM_IHPSG13_2P_256x32_c2_bm_bist) are wholly inside the
block and reach no port. Their BIST and delay pins are tied inside the
block:

===========================================  =====================
SRAM pins                                    Tied to
===========================================  =====================
A_BIST_EN, B_BIST_EN and every other BIST    0
A_DLY, B_DLY                                 1
A_BM, B_BM                                   all ones
A_REN, B_WEN, B_DIN                          0 (port A writes, port B reads)
===========================================  =====================

The SRAMs are therefore not testable by their BIST from the chip, and the
scan chains do not reach inside them.


Hand-off views
--------------

``make handoff`` writes them into build/handoff/ from the final routed
database and from the parasitics of the sign-off run of the same layout
(the folder that ``make signoff`` writes for that release, for release 1.6
build/signoff/pda_eco2). It stops if that run judged another DEF, so run
``make signoff`` first. The hand-offs of releases 1.5, 1.6 and 1.7 also
hold the spare map, reports/spare_map.rst.

=================================  =====================================  ==========================
File                               View                                   Read back by
=================================  =====================================  ==========================
pda.gds                            the flow's final GDS, merged with the  KLayout
                                   cells' and SRAMs' layouts, as
                                   sign-off checked it
pda.def                            routed DEF                             the router
pda.lef                            abstract: die size, pins with layer    the router
                                   and shape, supply pins on TopMetal1,
                                   obstructions on Metal1 to TopMetal1
pda_slow_1p08V_125C.lib,           Liberty models, functional mode, one   the timer
pda_typ_1p20V_25C.lib,             a corner
pda_fast_1p32V_m40C.lib
pda.v                              netlist without supplies or fill, for  the timer
                                   simulation and timing
pda_lvs.v                          netlist with supplies and every        the timer
                                   physical cell, for LVS
pda_slow_1p08V_125C.spef,          sign-off's extraction of each corner   the timer
pda_typ_1p20V_25C.spef,
pda_fast_1p32V_m40C.spef
pda_func.sdc, pda_shift.sdc        constraints of each mode, to be read   the timer
                                   alone; set pda_corner first
=================================  =====================================  ==========================

Each model was written from the routed design with sign-off's parasitics
and the SDC's derates, in a session of its own, from the functional SDC less
its driving cells (a driving cell on the clock pin would be counted into
every arc). The timing views use the cell Liberty that sign-off reads,
graded as the flow grades its own. For releases 1.2 to 1.4 that was the open
flow's platform copies of the SG13G2 standard cells, revision 0.1.3 (dated
13 June 2025). Releases 1.5, 1.6 and 1.7 are signed off, and their views
are written, on the kit's own files, revision 0.1.4. The layout flow
times with the kit's libs.ref views, revision 0.1.4 (4 November 2025), which
read about 0.25 ns less setup slack at the slow corner (run 016). The SRAM
views are the kit's in both. The models therefore equal sign-off's figures:
timed alone, the netlist, SPEF and hand-off SDC give sign-off's worst slacks
in the functional mode at every corner and in shift at the slow one (run 018,
and run 028: setup 0.710, 2.223 and 2.958 ns, hold 0.264, 0.173 and 0.078 ns
in func at the slow, typical and fast corners). build/handoff/SHA256SUMS lists the
views' digests, and build/handoff/reports holds the pin maps, the clock
table, the hold of every path into an SRAM input at the fast and slow
corners (sram_hold_*.txt) and the read-back lines.

The hand-off SDC sources nothing. Before reading it, set ``pda_corner`` to
slow, typical or fast, so that it takes that corner's derates and port
delays (the slow corner without it).


Release 1.3
-----------

Release 1.3 is an ECO on release 1.2's routed database: a configuration
packet of level 3 is now malformed (interface specification, section "Input
packets"). Inside the block 14 cells were added and 4 removed in the front
end, 42 nets were routed again, and no other cell, pin, clock tree cell or
supply shape moved. ``make handoff`` writes release 1.3's views, and
``make handoff RELEASE=1.2`` writes release 1.2's into build/handoff-1.2.
``make handoff-compare`` lists the timing arcs that moved between the two.
What an integrator of release 1.2 sees (runs 029 and 030):

* pda.lef is the same file, byte for byte. The pins, the outline, the
  obstructions and the supply straps are unchanged.
* pda.gds, pda.def and both netlists differ only by the ECO's cells and
  wires.
* In the Liberty models, the setup and hold arcs of s_axis_tdata[8:10],
  s_axis_tdata[18] and s_axis_tuser move by at most 2.3 ps, and scan_out[7]'s
  clock-to-output by 2.8 ps, at the slow corner (less at the others). The
  models' minimum period of clk_fe rises from 5.632 to 5.749 ns at the slow
  corner, from 3.558 to 3.634 ns at typical and from 2.362 to 2.415 ns at
  fast. The rise was not traced path by path. The likely cause is the
  ECO's longer next-state logic of pass_active, whose worst path has
  5.159 ns of setup slack at the slow corner in the flow's timing (run
  029). Either way the figure is far below the 10 ns period. No other arc moves by more than
  1 ps.
* In the hand-off SDC, the clk_fe delays of the s_axis ports, s_axis_tready
  and scan_in[7] and scan_out[7] move by at most 3 ps (s_axis inputs, max,
  slow: 5.975 to 5.978 ns), because the mean clk_fe arrival at the front
  end's registers rose by 2 ps at the slow corner (1.369 to 1.371 ns). The
  clk_core figures move by at most 0.1 ps.
* Timed alone, the netlist, SPEF and hand-off SDC give setup 0.709, 2.223
  and 2.958 ns and hold 0.267, 0.173 and 0.078 ns in func at the slow,
  typical and fast corners.

The clock arrival and port delay tables above are release 1.2's (run 028).

Release 1.4: the 150 MHz grade
------------------------------

Release 1.4 adds a speed grade, ``pda_150``, with clk_core at 6.666 ns
(150 MHz). It is a new layout of release 1.3's function on release 1.3's
outline, with the same pins, pin order, supply straps and port budgets in
ns, so the chip can take either part in the same place. clk_fe stays at
100 MHz and scan shift at 25 MHz. The 133 MHz views were release 1.3's
when the grade was released (now ``make handoff RELEASE=1.3``), and ``make
pda_150-handoff`` writes the grade's into build/handoff-pda_150. What differs for the chip (run 035):

* pda.lef has release 1.3's size and every pin's layer and shape
  (``make handoff-pins``). Its obstructions and antenna figures differ,
  since the layout inside is new.
* The clock is 6.666 ns. The grade's crossings and reset inputs are bounded
  at 6.6 ns instead of 7.5 ns, and its reset minimum stays 80 ns, which is
  13 clk_core cycles at this period (interface specification, section
  "Resets").
* The core SRAMs are clocked earlier than their capture registers, so the
  Liberty models' clk_core clock tree paths spread further: 1.911 to
  2.341 ns at the slow corner (rise), against 2.056 to 2.259 ns. The models'
  minimum period of clk_core is 6.649 ns at the slow corner, against 6.809
  ns for release 1.3, and that of clk_fe 5.523 ns against 5.749.
* Of the 366 arcs, 287 move by more than 1 ps at the slow corner
  (``make handoff-compare``). m_axis outputs leave up to 0.34 ns later
  (m_axis_tvalid, clock to output 4.668 ns). m_axis_tready's setup moves by
  -0.06 to +0.03 ns and its hold by up to -0.32 ns. The s_axis inputs' setup
  moves by -0.18 to +0.31 ns and their hold by -0.22 to +0.05 ns. The scan
  ports move most, by up to 0.75 ns (scan_in[5] setup, 0.613 ns), because
  the chains were stitched anew.
* Power on the workload at 150 MHz, typical corner: 36.1 mW (release 1.3:
  32.5 mW at 133 MHz), of which 6.3 mW in the clock network and 12.8 mW in
  the SRAMs. Leakage is 9.3 uW. Static IR drop is 0.058% on VDD and 0.053%
  on VSS at the sign-off's feed points, within the 3% that the block and the
  chip share.
* Timed alone, the grade's netlist, SPEF and hand-off SDC give setup 0.018,
  1.345 and 2.069 ns and hold 0.256, 0.169 and 0.086 ns in func at the slow,
  typical and fast corners. The slow-corner setup margin is 18 ps, on the
  read of the history SRAM u_hist_1_0 inside the block.

Release 1.5: spare cells
------------------------

Release 1.5 (``pda_spare``) is release 1.3's function at 133 MHz in a new
layout with 1,089 spare cells in 53 clusters, so that a later fault can be
fixed by a change of the metal layers alone. It keeps release 1.3's outline,
pins, pin order, supply straps and port budgets. ``make handoff
RELEASE=1.5`` writes its views into build/handoff-1.5, and ``make handoff
RELEASE=1.3`` release 1.3's into build/handoff-1.3. What differs for the chip (runs 039 and
040):

* pda.lef has release 1.3's size and every pin's layer and shape (``make
  handoff-pins``, 95 pins, 0 differences). Its obstructions differ, since
  the layout inside is new.
* The cell timing of the Liberty models and the sign-off comes from the
  kit's cell Liberty (revision 0.1.4), where release 1.3's came from the
  open flow's copies (0.1.3), so part of every arc's change below is the
  views' and not the layout's.
* Of the 366 arcs, 340 move by more than 1 ps at the slow corner (``make
  handoff-compare``). The m_axis outputs leave up to 0.57 ns later
  (m_axis_tdata[20], clock to output 4.813 ns, against 4.417 ns), and
  m_axis_tvalid 0.32 to 0.34 ns later. m_axis_tready's setup moves by -0.15
  to +0.13 ns and its hold by +0.05 to +0.11 ns. The s_axis inputs' setup
  moves by -0.07 to +0.24 ns and their hold by -0.18 to +0.06 ns. The scan
  ports move most, by up to 0.69 ns (scan_out[6]), because the chains were
  stitched anew and now hold the spare flip-flops. The models' minimum
  period of clk_core is 6.883 ns at the slow corner (release 1.3: 6.809 ns)
  and that of clk_fe 6.042 ns (5.749 ns).
* The clock trees now count 4,819 registers on clk_core and 515 on clk_fe.
  Arrivals at the registers, from the pin, with the SDC's derates (ns):

  ========  ===============  =========  =======  ========  ======
  Clock     Corner           Registers  Mean     Earliest  Latest
  ========  ===============  =========  =======  ========  ======
  clk_core  slow_1p08V_125C  4,819      1.962    1.655     2.260
  clk_core  typ_1p20V_25C    4,819      1.242    1.046     1.428
  clk_core  fast_1p32V_m40C  4,819      0.838    0.699     0.972
  clk_fe    slow_1p08V_125C  515        1.305    1.139     1.485
  clk_fe    typ_1p20V_25C    515        0.813    0.708     0.926
  clk_fe    fast_1p32V_m40C  515        0.539    0.466     0.618
  ========  ===============  =========  =======  ========  ======

* Scan chains 0 to 6 hold 688 or 689 flops and chain 7 holds 515, against
  674 or 675 and 505. The ports and clocks of the chains are unchanged.
* Power on the workload at the typical corner is 34.4 mW (release 1.3:
  32.5 mW), of which 6.8 mW is in the clock network (5.8 mW) and 12.1 mW in
  the registers (11.5 mW), because the spare flip-flops and their leaves are
  clocked every cycle. Leakage is 9.4 uW. Static IR drop is 0.060% on the
  worse rail (0.715 mV), at the same feed points.
* Timed alone, the netlist, SPEF and hand-off SDC give setup 0.640, 2.103
  and 2.862 ns and hold 0.272, 0.146 and 0.076 ns in func at the slow,
  typical and fast corners.

Every cluster holds two inverters (sg13g2_inv_1), two NAND2, two NOR2, one
each of AND2, OR2, XNOR2, MUX2, AOI21 (a21oi) and OAI21 (o21ai), all of drive
1, two scan flip-flops (sg13g2_sdfrbpq_1), four tie-low cells and one
tie-high cell. Clusters within 200 um of an SRAM's pin edge also hold two
delay cells (sg13g2_dlygate4sd3_1). Every logic input is tied low, every
logic output is open, and the spare flip-flops sit in the scan chains with D
tied low. Instances are named spare_CLUSTER_KINDN, for example
spare_23_nand2_1. The chip needs nothing for them. They only matter to a
later metal fix, which keeps every base layer and so also fits a chip whose
wafers were made from this release.

The spare map below gives each cluster's region, the mean of its cells'
origins, the clock of its flip-flops and whether it has delay cells. It was
written by flow/handoff/spare_map.py from release 1.5's final DEF (``make
handoff RELEASE=1.5`` writes it to build/handoff-1.5/reports/spare_map.rst):

=======  ===========  ======  ======  ===============  ===========  =====
Cluster  Region       x (um)  y (um)  Flip-flop clock  Delay cells  Cells
=======  ===========  ======  ======  ===============  ===========  =====
1        west strip   43.7    138.6   clk_core         yes          21
2        west strip   43.5    391.9   clk_core         yes          21
3        west strip   43.6    641.3   clk_core         yes          21
4        west strip   43.6    890.8   clk_core         yes          21
5        west strip   43.6    1144.1  clk_core         yes          21
6        band A west  170.6   867.6   clk_core         yes          21
7        band A west  345.1   867.4   clk_core         yes          21
8        band A west  521.9   868.1   clk_core         yes          21
9        band A west  697.3   868.1   clk_core         yes          21
10       band A west  171.7   1042.7  clk_core         yes          21
11       band A west  346.9   1044.2  clk_core         yes          21
12       band A west  521.9   1043.3  clk_core         yes          21
13       band A west  698.1   1043.5  clk_core         yes          21
14       band B west  170.6   240.5   clk_core         yes          21
15       band B west  346.0   240.7   clk_fe           yes          21
16       band B west  522.0   239.4   clk_fe           yes          21
17       band B west  697.3   237.1   clk_fe           yes          21
18       band B west  170.6   414.5   clk_core         yes          21
19       band B west  346.2   414.5   clk_core         yes          21
20       band B west  521.9   414.5   clk_fe           yes          21
21       band B west  698.3   416.0   clk_core         yes          21
22       channel      888.6   104.6   clk_fe           yes          21
23       channel      1095.7  103.3   clk_core         no           19
24       channel      889.4   281.7   clk_core         no           19
25       channel      1095.7  280.9   clk_core         no           19
26       channel      887.3   460.8   clk_core         yes          21
27       channel      1094.5  461.7   clk_core         yes          21
28       channel      886.3   639.4   clk_core         no           19
29       channel      1094.7  638.8   clk_core         no           19
30       channel      889.1   821.2   clk_core         yes          21
31       channel      1094.8  820.1   clk_core         yes          21
32       channel      889.1   998.9   clk_core         no           19
33       channel      1095.7  997.5   clk_core         no           19
34       channel      888.9   1180.6  clk_core         yes          21
35       channel      1094.3  1180.8  clk_core         yes          21
36       band A east  1285.5  866.7   clk_core         yes          21
37       band A east  1461.2  866.7   clk_core         yes          21
38       band A east  1638.0  867.4   clk_core         yes          21
39       band A east  1813.1  868.1   clk_core         yes          21
40       band A east  1284.8  1042.4  clk_core         yes          21
41       band A east  1460.0  1043.1  clk_core         yes          21
42       band A east  1637.1  1043.3  clk_core         yes          21
43       band A east  1813.1  1042.2  clk_core         yes          21
44       band B east  1268.0  133.5   clk_core         no           19
45       band B east  1410.1  133.9   clk_core         no           19
46       band B east  1550.2  133.5   clk_core         no           19
47       band B east  1690.9  133.5   clk_core         no           19
48       band B east  1831.4  133.5   clk_core         no           19
49       band B east  1269.9  381.4   clk_core         yes          21
50       band B east  1408.7  380.5   clk_core         yes          21
51       band B east  1549.1  381.8   clk_core         yes          21
52       band B east  1689.6  380.9   clk_core         yes          21
53       band B east  1830.8  380.5   clk_core         yes          21
=======  ===========  ======  ======  ===============  ===========  =====

Release 1.6: the guard against a stored level of 3
--------------------------------------------------

Release 1.6 has release 1.5's function with the core's guard against a
stored level of 3, at 133 MHz, and release 1.5's spare cells. Its layout is
its own, on release 1.2's outline and pins (run 058): it was first released as a
metal fix on release 1.5's wafers, but release 1.5's clock tree misses the
grade's clock-layer rule, which metal alone cannot mend. ``make handoff``
writes its views into build/handoff, from its final database and the
extraction of its sign-off run.

* Function. A well-formed stream gives exactly release 1.5's packets. A
  bank descriptor whose stored level reads 3 after an upset now opens its
  pass at level 0 when it belongs to a first bin, and is ignored for a later
  bin. Release 1.5 started every unit at level 3 in that case. The interface
  specification, section "A stored level of 3", gives the outcome at the
  ports.
* Masks. Every layer is new, base layers included: wafers made from
  release 1.5 cannot take this layout.
* Abstract. The outline and the 95 signal and supply pins are release
  1.3's: sign-off holds pins, pin order and outline to release 1.2's
  floorplan, which releases 1.3 to 1.5 keep. ``make handoff-pins`` holds
  release 1.7's abstract to release 1.6's once both hand-offs are written.
* Status. The layout is signed off (releases document, section
  "Releases 1.6 and 1.7 laid out again"), and its hand-off was written and
  read back in run 059: setup +0.650 ns and hold +0.086 ns, clk_core
  insertion 2.370 ns and skew 0.290 ns, the clock-layer rule at 100.00%,
  and no spare cell in use.
* Withdrawn views. The hand-off of run 057 (final DEF b72b6a7db33a) came
  from a layout whose two middle SRAMs in each column abut, which breaks
  the kit's NWell and Metal2 spacing along their shared edge; it must not
  be used. The new layout keeps the same abstract: outline, pins and pin
  order are unchanged.

Release 1.7: the 150 MHz grade on the kit's cell Liberty
--------------------------------------------------------

Release 1.7 (``pda_150_spare``) takes release 1.4's place as the 150 MHz
part. It is a new layout of release 1.6's function (the guard against a
stored level of 3) with release 1.5's 53 spare clusters, on release 1.3's
outline, pins, pin order, supply straps and port budgets, with the cells
timed on the kit's own Liberty (revision 0.1.4) at every corner. ``make
pda_150_spare-handoff`` writes its views into build/handoff-pda_150_spare.
Its layout was made again so that every clock net above the last buffer
level, the nets into the clock gates included, keeps to the trunk's rule,
and so that no two SRAMs abut (run 058); that layout is signed off, and its
hand-off was written and read back in run 059 (setup +0.021 ns and hold
+0.072 ns, as sign-off gives them). The
hand-off of run 057 (final DEF eef79fba2024) has abutting SRAMs and is
withdrawn.
The figures below are those of the earlier layout's hand-off (run 047),
which release 1.4's is compared with; they were not measured again on the
new layout:

* pda.lef has release 1.3's size and every pin's layer and shape (``make
  handoff-pins``, 95 pins, 0 differences; the check fails on the copy with
  clk_core moved by a site). Its obstructions differ, since the layout
  inside is new.
* The timing models and the sign-off use the kit's cell Liberty, where
  release 1.4's used the open flow's copies (0.1.3), so part of every arc's
  change below is the views' and not the layout's.
* m_axis_tready is loaded by the port registers and the word count only
  (specification, section "Release 1.7: closing the grade on the kit's cell
  Liberty"); the ports keep every cycle of release 1.4, and a well-formed
  stream gives the same packets. A descriptor whose stored level reads 3
  behaves as in release 1.6 (interface specification, section "A stored
  level of 3").
* Of the 366 arcs, 285 move by more than 1 ps at the slow corner (``make
  handoff-compare``), 282 and 281 at the typical and fast corners. The
  m_axis outputs leave 0.04 to 0.58 ns later: m_axis_tdata[30] is the
  latest, clock to output 4.878 ns at the slow corner (release 1.4:
  4.340 ns), m_axis_tlast 4.726 ns, m_axis_tvalid 4.754 ns. m_axis_tready's
  setup moves by -0.08 to +0.03 ns and its hold by +0.02 to +0.11 ns. The
  s_axis inputs' setup moves by 0.00 to +0.35 ns and their hold by -0.23 to
  -0.01 ns. The scan ports move by up to 0.45 ns. The models' minimum period
  of clk_core is 6.601 ns at the slow corner (release 1.4: 6.649 ns) and that
  of clk_fe 5.255 ns (5.523 ns). The clk_core clock tree paths run from 1.965
  to 2.386 ns at the slow corner (rise), against 1.911 to 2.341 ns.
* The clock trees count 4,821 registers on clk_core and 513 on clk_fe, the
  spare flip-flops included. Arrivals at the registers, from the pin, with
  the SDC's derates (ns):

  ========  ===============  =========  =======  ========  ======
  Clock     Corner           Registers  Mean     Earliest  Latest
  ========  ===============  =========  =======  ========  ======
  clk_core  slow_1p08V_125C  4,821      1.999    1.731     2.380
  clk_core  typ_1p20V_25C    4,821      1.267    1.099     1.509
  clk_core  fast_1p32V_m40C  4,821      0.854    0.738     1.031
  clk_fe    slow_1p08V_125C  513        1.137    0.991     1.292
  clk_fe    typ_1p20V_25C    513        0.716    0.621     0.811
  clk_fe    fast_1p32V_m40C  513        0.483    0.418     0.545
  ========  ===============  =========  =======  ========  ======

* Power on the workload at 150 MHz, typical corner: 38.56 mW (release 1.4:
  36.1 mW), of which 12.8 mW in the SRAMs; the spare flip-flops and their
  leaves are clocked every cycle, as in release 1.5. Leakage is 9.5 uW.
  Static IR drop is 0.058% on VDD and 0.056% on VSS at the same feed points.
* Timed alone, the netlist, SPEF and hand-off SDC of run 052 give setup
  0.002, 1.315 and 2.031 ns and hold 0.240, 0.172 and 0.083 ns in func at
  the slow, typical and fast corners, and setup 1.534 ns in shift at the slow
  corner, sign-off's figures. The worst path is m_axis_tready to
  u_output.m_axis_tdata[3], so the chip should read release 1.7's ready
  budget as met with a margin of 2 ps. Hand-offs written before run 050 read
  it 12 ps kinder (section "Port budgets").
* Hold into the SRAMs: 364 of the 2,128 SRAM input pins are timed (the rest
  are tied), worst +0.083 ns at the fast corner (u_acc.u_mem/B_MEN) and
  +0.240 ns at the slow one (reports/sram_hold_*.txt).
* Spares. The 53 clusters hold the same cells as in release 1.5, each within
  3.4 um of release 1.5's place; cluster 22's flip-flops take clk_core here
  (clk_fe in release 1.5), since they take the clock of the nearest register.
  build/handoff-pda_150_spare/reports/spare_map.rst is the map. No spare is
  used.

Open items
----------

* The density rules of the DRC deck were not run.
* The testbench runs in functional mode only, and no ATPG run has been made,
  so stuck-at coverage is unknown (document "Verification of the
  phase-difference autofocus block", section "Not covered").
* The LEF was tried only at a throw-away top of the block alone (run 018):
  its 93 signal pins routed clean and the grid generator reached every
  supply strap from TopMetal2, but no DRC deck was run there, and no
  chip-level timing with the models was compared against flat timing.
