010: every clock net above the last buffer level on the trunk layers
====================================================================

Up to run 009 only the trunk itself (the root's net and the centre buffer's net) had the rule of twice the
least width on Metal5 and TopMetal1, and the trees below the taps were routed as signals. The own clock
layer check counts every clock net whose loads are all buffers, as the plan's Floorplan section words it, and it failed::

    FAIL clock_layers 6.6% of 68463 um of 266 trunk nets (0 unrouted) on Metal5 and TopMetal1 at twice
         the least width, against 100%

The clock stage now walks the trees from both clock ports, through buffers and clock gates, and gives the
rule and the trunk layers to every net whose loads are all buffers (266 nets). Only the nets into the
registers, the SRAMs and the gates' clock pins stay on Metal1 to Metal5.

=============================  ============  ============
Figure                         Run 009       Run 010
=============================  ============  ============
upper clock wire at the rule   6.6%          97.7%
setup WNS, 9_eco func slow     +0.298        +0.227
hold WNS, 9_eco slow / fast    +0.196/0.105  +0.216/0.096
router violations              0             0
clk_core insertion, skew       2.39, 0.29    2.51, 0.31
clk_core, own clock check   2.461, 0.291  2.598, 0.337
clk_fe insertion, skew         1.20, 0.20    1.26, 0.18
=============================  ============  ============

What is left off the rule are the router's tapers at the pins, 5 to 11 um on Metal5 at each of about 60
places where buffer pins stand close together, 1,586 um in all. Both the own check and the flow's
trunk check still fail on them. The wider wires made clk_core 0.12 ns later, which leaves 0.1 ns to the
2.7 ns bound by the own check.

Sign-off of this database (slack, electrical, clocks, routing, antenna, placement, grid, macros, structure,
equiv, power, ir, lvs, drc) passed all 14 checks: setup +0.489 ns, hold +0.095 ns, clock skew 0.246 ns,
clock slew 87 ps, no router marker, DRC and LVS clean (21 minutes of DRC with the extra rules), 32.3 mW,
static IR drop 0.08% from the 625 feed points, standard cells 662,800 um2 at 56.1% utilisation. Density,
gatesim, crossings and the timing set (corners, sdc, constrained, exceptions) were not run on it; the
timing set passed on run 009's database.
