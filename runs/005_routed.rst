005: first routed database and GDS
==================================

The flow ran from the clock tree to the GDS: global route, antenna repair, detailed route with plain fill,
the ECO and the final views. Global routing left two gcell edges over the adjusted capacity with free
tracks, the detailed route closed with no violation, and no antenna rule is broken. The ECO found 177
endpoints under its hold margin of 0.05 ns on extracted wires and rerouted 373 nets, again without a
violation.

===========================  ============  ============  ============
Figure                       8_route_glob  9_route_det   9_eco
===========================  ============  ============  ============
setup WNS, func slow         +0.540        +0.548        +0.548
hold WNS, slow / fast        +0.173/0.100  +0.110/0.074  +0.170/0.097
clk_core insertion, skew     2.19, 0.38    2.05, 0.34    2.05, 0.34
clk_fe insertion, skew       1.46, 0.23    1.36, 0.17    1.36, 0.17
===========================  ============  ============  ============

Two things showed here. On the same 7_cts database a fresh session read the latest clk_core arrival at
3.16 ns and the stage's own session at 2.65 ns, which is about the early arrival of the fresh one. The
cause was not found. In a fresh session the root net alone takes 0.9 ns on placement estimates, so the
trunk is priced on the signal layers there. From global routing on, the routes give the layers, and the
tree is judged there, in fresh sessions only.

A partial sign-off (slack, electrical, clocks, routing, placement) passed slack (setup +0.654, hold +0.080),
clocks and routing, and failed electrical:

::

    fail slew/func/slow_1p08V_125C: 20 pins over; worst u_hist_1_1.dout_b[23]$_DFF_P_/RESET_B 1.281 ns
    fail fanout/func/slow_1p08V_125C: 2 pins over; worst clk_core_free_band_b_west/X 17 (at most 8),
         clkbuf_3_1__f_clk_fe_free/X 11 (at most 8)

The tree builder had driven 15 leaf buffers from the root of band B west, and the SRAM leaf buffers added
two more. Fix in 006: every clock net over 8 loads gets one buffer for each group of its loads, before
balancing. The slews were on reset nets, which repair after the tree now meets with 15% of the limit in
hand.
