011: clock pins on TopMetal1, padding at the upper clock buffers and a fixed core
==================================================================================

The netlist is frozen, so the floorplan now takes a fixed core of 1892.64 x 1258.74 um, the size that the
frozen netlist gave. It still counts the netlist's area and records the utilization that it reaches in that
core (52.1%). The strip and channel follow from the fixed width as before (77.76 um and 409.22 um), and the
floorplan check passes.

Run 010 left two kinds of wire off the rule. The 17 um from each clock pin to its root buffer lay on Metal2,
because the pins were placed on Metal2 with the other south-edge ports. Both clock pins are now placed by
hand on TopMetal1 at the south edge, at x = 51.8 um and 72.3 um, between the first two supply straps, and
the clk_fe root buffer stands by its own pin. The other kind were the tapers, which we took to come from
upper clock buffers placed side by side. Every cell on a net under the rule now keeps 10 free sites (4.8
um) on each side, set again in each session with the trunk layers. The padding did what it was meant to do::

    run 010: 977 cells on trunk nets, 47 row neighbours under 8 um apart, 84 under 15 um
    run 011: 954 cells on trunk nets,  0 row neighbours under 8 um apart, 21 under 15 um

The ECO places its cells around locked ones, and check_placement then failed on two padded cells
(DPL-0011), so the ECO drops the padding before fill and its checks.

The tapers stayed. The trunk check's reduced-width wire by layer shows that the Metal2 of the pins went, and
that little else moved::

    layer       run 010 nets / um     run 011 nets / um
    TopMetal1        71 / 740.0            79 / 660.2
    Metal5           69 / 587.8            76 / 634.8
    Metal2          263 /  89.4           240 /  52.5

The root net clk_core is 16.6 um long, all on TopMetal1, but 4.6 um of it leaves the pin at the least
width, and clk_fe likewise. A taper of 5 to 13 um stands where a wide wire enters a pin or a via stack
down to one, whether or not another buffer stands near, so close pins were not their main cause.

=============================  ============  ============
Figure                         Run 010       Run 011
=============================  ============  ============
upper clock wire at the rule   97.7%         97.9%
off the rule                   1,586 um      1,493 um
trunk nets (own check)         264           238
setup WNS, 9_eco               +0.227        +0.762
hold WNS, 9_eco slow / fast    +0.216/0.096  +0.254/0.068
router violations              0             0
clk_core, own clock check      2.598, 0.337  2.461, 0.355
clk_fe, own clock check        1.298, 0.197  1.541, 0.439
=============================  ============  ============

Both the own clock layer check and the trunk check still fail. The own top layer check failed on two clock
nets whose TopMetal1 wire is correct: the router's antenna repair hung a diode on each, and a diode counts
as a load that is not a buffer, so the check takes them for leaf nets. The tree itself differs from run 010's,
with 240 nets above the last buffer level against 266. Sign-off, the scan shift, the utilization check and the
equivalence check were not run on this database.
