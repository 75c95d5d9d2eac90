008: names, tie trees and TopMetal1
===================================

A sign-off of run 007 with the layout checks passed slack (setup +0.653, hold +0.088 ns), clocks,
routing, antenna and lvs, and brought three faults to light.

The power check stopped before it ran: the netlist gave a clock buffer and its output net one name::

    ERROR: Cannot add cell `\clk_core_centre' because a signal with the same name was already created

Buffers placed by hand now take the name of their net with _buffer, and split nets end in _split_net.

Electrical still failed on 12 pins (u_hist_1_1.dout_b[23]$_DFF_P_/RESET_B at 1.239 ns). The ECO of run 007
had only taken out buffers fed straight by a tie cell, but rebuffer57 sat in a tree of them behind an
inverter. The ECO now repeats the replacement until no buffer or inverter is fed by a tie: in run 008 it
took out 634 cells and gave 3,795 loads a tie cell of their own, mostly the reset pins of flops without a
functional reset.

The first router runs had put three signal nets on TopMetal1 (u_acc.dout_b[26], u_accum.power[21],
net10120, 91 to 185 um each), where they cross the east SRAM column upright. The SRAMs block Metal2 and
Metal4, and the layer range of the clock trunks had opened TopMetal1 to every net. Every net but the
trunks now has Metal1 to Metal5 as its own range, and the trunk check also fails on any wire on TopMetal1
outside the trunk (it did on run 007's DEF, with the seven nets above).

=============================  ============  ============
Figure                         Run 007       Run 008
=============================  ============  ============
setup WNS, 9_eco func slow     +0.676        +0.435
hold WNS, 9_eco slow / fast    +0.213/0.088  +0.170/0.100
signal wire on TopMetal1       332 um        0
trunk wire at rule width       100.0%        100.0%
clk_core insertion, skew       2.24, 0.34    2.24, 0.34
clk_fe insertion, skew         1.54, 0.36    1.53, 0.35
cells                          47,135        49,808
=============================  ============  ============

Setup lost 0.24 ns to the detours round the SRAM column. DRC of run 007's GDS was stopped unfinished after
11 minutes to free the machine; its extra rules had found nothing by then.
