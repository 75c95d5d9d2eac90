023: tie cells by place, no repair in the placer, hold repaired after the trunk
==============================================================================

Release 1.1 (run 022) holds 42,871 cells without fill for a netlist of
31,569. Counted by ``flow/cell_classes.py`` in its 9_eco DEF, 4,323 are tie
cells, 2,967 hold cells, 3,807 repair buffers and 653 fanout buffers. This
run and the three after it look for the cause of each class and remove what
the limits and the slack do not need. The targets of the work are at least
5,000 fewer cells and 6% less standard-cell area than release 1.1, on the
same die.

Causes
------

Synthesis leaves one tiehi and one tielo cell. Their nets reach 4,325
constant pins: 2,535 RESET_B pins of flops without a reset (every scan flop
has a reset pin), the SRAMs' port-B data and write enables (the read ports),
their BIST inputs, bit masks and delay pins, and 8 constant registers that
synthesis keeps. The timing-driven placer's own repair buffered these nets
with the rest (5,061 buffers at 4_place_global, 6.5% more area). The
electrical repair at 6_place_detail then merged and split the tie cells by
its own rule and left 1,780 tie cells with buffer trees behind them, and the
ECO replaced every buffer behind a tie by a tie cell at each load: 4,323 tie
cells, 2,459 of them named after the buffers they replaced.

The hold cells sat on scan links (1,833), SRAM inputs (540), flop data pins
(340) and a few ports. The clock stage repaired hold with 0.1 ns in hand on
the estimated trunk, and the trunk stage then moved the trees' arrivals (an
SRAM clock pin from 2.96 to 2.14 ns) and rebalanced them. Timed on run 021's
extraction at the fast corner in shift mode, the 1,606 scan links between
flops of one leaf buffer had no hold cell and at least 0.170 ns of hold
slack; 2,123 links between leaves had no hold cell and at least 0.110 ns;
1,419 links between leaves carried hold cells, although their clock skew
lay in the same -0.073 to +0.073 ns.

Changes
-------

* The placer runs without its own repair (``-keep_resize_below_overflow 0``).
* After global placement, the constant pins are grouped in squares of 40 um
  and shared out in groups of at most eight (Liberty's fanout limit), each
  with a tie cell at its middle. A group's wire spans at most 80 um, about
  25 fF against the tie cells' 300 fF, and a tie cell has no timing arc. The
  tie cells and their nets are kept from later repairs, since the
  electrical repair otherwise merges them and puts buffers behind them again.
* The clock stage repairs setup only. Hold is repaired first at global
  routing, on the final trees, still with 0.1 ns in hand.

The first try stopped in the clock stage: with the new placement every leaf
of clk_core_free_band_b_west had a full input net, and the SRAM clock pins
found no leaf to copy. Such a pin now joins the registers on the nearest leaf
with room. The second try stopped in the ECO on a net that the trunk stage
had drawn and then taken off the trunk rule when it removed a padding buffer;
the trunk stage now clears the net's drawn mark with its wires.

Result
------

``make final``; the flow's own timing at 9_eco, not signed off:

================  ==============  ==============
Class             Run 022         Run 023
================  ==============  ==============
tie cells         4,323  31,375   867    6,292
hold cells        2,967  31,200   2,437  27,318
repair buffers    3,807  28,116   2,975  24,723
fanout buffers    653    4,928    1,140  8,397
clock tree        962    19,242   922    18,953
port buffers      89     853      89     818
logic             30,069 566,118  30,442 567,791
all, no fill      42,871 681,837  38,879 654,292
================  ==============  ==============

Cells and area in um2. The flow read setup WNS +0.288 ns in func and +2.555
ns in shift at the slow corner, and hold +0.096 ns at the fast corner, with
no DRC or antenna fault. The global routing stage still added 1,859 hold
cells for its 0.1 ns margin, 1,317 of them on scan links: on the global
routes' estimates 841 scan data pins had under 0.1 ns. The placer's repair
buffers went, and the electrical repair after port buffering added 3,701 in
1,144 nets (513 slew, 343 fanout and 58 capacitance violations).
