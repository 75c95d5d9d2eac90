Integration notes
=================

``pda`` is a flat hard block for the SAR processor chip. It needs two clocks
from the chip's clock generator, a core supply and ground, and the two
AXI4-Stream links. This note lists what the chip must provide and what it
gets.

Clocks
------

clk_core (133 MHz) and clk_fe (100 MHz) enter at the south edge within
100 um of the southwest corner. They are asynchronous to each other, and the
block contains every synchronizer it needs. In scan shift both run at
25 MHz. The block's own clock trees start at these pins, so the chip's
clock tree should balance to the block's insertion delay, which the sign-off
report states per clock.

Resets
------

rst_core_n and rst_fe_n are active low and may be asserted asynchronously.
Each must stay low for at least 80 ns with both clocks running (the
interface specification derives this). The result stream's receiver must be
reset with rst_core_n, since a core reset cuts a result packet short. The
header word of every result packet carries a pass count, so a receiver that
is not reset with the block can still find the next packet start.

In test_mode the reset pins drive the block's flops directly.

Streams
-------

The input stream's pins are on the west edge, the result stream's on the
east edge. Each input port expects a driver no weaker than sg13g2_buf_4, and
each output drives up to 10 fF. The budgets outside the block are 4.5 ns of
input delay and 5.0 ns of output delay on clk_fe, and 3.0 ns each way on
clk_core, all counted from the mean clock arrival at the block's port
registers.

Scan
----

Eight chains, scan_in[i] to scan_out[i], on the south edge. Chains 0 to 6
are clocked by clk_core and chain 7 by clk_fe. Shift with scan_en = 1 and
test_mode = 1 at up to 25 MHz.

Power
-----

The block's supply pins are vertical TopMetal1 straps. The chip feeds them
from its own horizontal TopMetal2 straps, with a via stack at every crossing.
The block is signed off with feed points at those crossings, for TopMetal2
straps at a 100 um pitch. The block's static drop is within 3% of the supply
per rail, measured from these feed points. The chip's own grid adds its drop
on top, so the chip's budget must leave room for both. TopMetal2 over the
block belongs to the chip, and the block places nothing on it.

Hand-off views
--------------

``make handoff`` writes the GDS, LEF, Liberty (slow, typical and fast), the
routed netlist, SPEF and the functional SDC into build/handoff/.
