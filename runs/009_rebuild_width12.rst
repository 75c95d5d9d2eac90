009: whole flow again at DATA_WIDTH = 12
========================================

The sign-off of run 008 ran the workload on the final netlist for power and IR, and it failed::

    BENCH FAIL workload at 166700.373 ns: workload result 0: word 1 is 017d7800, expected 017d9800

The RTL and the Makefile had moved to DATA_WIDTH = 12 meanwhile, while build/pda/1_synth.v still held the
16-bit netlist of 05:11 that every layout run so far had started from. The flow ran again from synthesis
to the GDS with nothing else changed.

=============================  ============  ============
Figure                         Run 008 (16)  Run 009 (12)
=============================  ============  ============
instances after synthesis      about 31,000  31,593
core                           1962 x 1308   1893 x 1259 um
setup WNS, 8_route_global      +0.388        +0.262
setup WNS, 9_eco func slow     +0.435        +0.298
hold WNS, 9_eco slow / fast    +0.170/0.100  +0.196/0.105
global route overflow          0             0 (4 edges over the adjusted capacity, free tracks)
router violations              0             0
clk_core insertion, skew       2.24, 0.34    2.39, 0.29
clk_fe insertion, skew         1.53, 0.35    1.20, 0.20
trunk wire at rule width       100.0%        100.0%
loads given own tie cells      3,795         3,055
=============================  ============  ============

The balance left two free trees (band B east and west) one buffer short of the latest gated tree, since a
buffer more would carry them 0.1 ns past it. The 7_cts figures in the table of runs come from a fresh
session, which prices the trunk on the signal layers (run 005).
