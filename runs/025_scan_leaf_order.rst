025: scan chains in the order of the clock leaves
================================================

A scan link between two flops of one leaf buffer needs no hold cell (run
023: at least 0.170 ns of slack without any), while links between leaves
depend on the trees' balance, which the trunk stage changes after the clock
stage. Stitching by place, before the tree exists, put 1,594 of the 5,220
links within a leaf. The clock stage now orders each chain again once the
leaves stand: each chain keeps its flops and its first and last units, and
the units between are taken leaf by leaf, leaves in the order in which the
chain first reaches them, so that they stay in the chain's stretch of the
block. A flop whose output reaches nothing but the next flop's data input
stays with it, so synchronizer pairs stay whole. Each scan data pin moves to
the net that fed its new predecessor's old successor, so every net keeps one
scan load and every chain keeps its ports and length. The stage traces each
chain again and stops if it does not follow the new order
(build/pda/reports/scan_leaf_order.txt)::

    chain 0: 674 flops, links within a leaf 279 before, 576 after
    chain 1: 675 flops, links within a leaf 145 before, 553 after
    chain 7: 505 flops, links within a leaf 109 before, 429 after

4,339 links now lie within a leaf. Hold at global routing keeps 0.05 ns.

================  ==============  ==============
Class             Run 024         Run 025
================  ==============  ==============
hold cells        2,615  25,761   1,457  15,921
repair buffers    2,975  24,759   2,993  25,374
fanout buffers    1,140  8,397    1,103  8,185
all, no fill      39,057 652,757  37,879 643,781
================  ==============  ==============

The hold cells now sit on flop data pins (383), scan links (359 and 14
mixed) and SRAM inputs (431). Global routing found 577 endpoints under the
margin and added 1,176 cells, the ECO 256. Flow timing: setup +0.619 ns
(func) and +2.784 ns (shift) at the slow corner, hold +0.073 ns at the fast
corner, no DRC fault. Against release 1.1 that is 4,992 cells and 38,056
um2 (5.6%) less, short of both targets by a little.
