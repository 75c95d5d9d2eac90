007: one centre buffer, and buffers behind tie cells
====================================================

Two faults remained after run 006.

The trunk check found 1.3% of the trunk wire (65 of 5,110 um) at the least width. All of it lay at the
centre of the channel, where the five buffers that fed the taps stood in adjacent rows and the root net
ran from pin to pin in short TopMetal1 and Metal5 pieces that the router tapers::

    NEW TopMetal1 TAPER ( 1043600 643020 ) ( * 659820 )
    NEW Metal5 TAPER ( 1043600 674100 ) ( 1046400 * )

One centre buffer now drives the five tap wires. The tapers left are within a micron of the pins.

Sign-off still read 7 pins over the slew limit, all on one net::

    fail slew/func/slow_1p08V_125C: 7 pins over; worst u_hist_1_1.dout_b[23]$_DFF_P_/RESET_B 1.306 ns

rebuffer57, a buf_1 fed by a tie cell, carried the constant reset level of six flops without a functional
reset from y = 161 um to y = 837 um, across the west column. Timing holds a tie net constant, so neither
the flow's reports nor its repairs see a slew there, while sign-off does. The ECO now gives each load of a
buffer or inverter behind a tie cell a tie cell of its own (11 loads of 3 buffers here) and routes them.

===========================  ============  ============
Figure                       Run 006       Run 007
===========================  ============  ============
trunk wire at rule width     98.7%         100.0%
sign-off pins over slew      7             see 008
setup WNS, 9_eco func slow   +0.529        +0.676
hold WNS, 9_eco slow / fast  +0.173/0.091  +0.213/0.088
clk_core insertion, skew     2.05, 0.34    2.24, 0.34
clk_fe insertion, skew       1.36, 0.17    1.54, 0.36
===========================  ============  ============

The single centre buffer makes clk_core 0.19 ns later, still 0.46 ns under the 2.7 ns bound.
