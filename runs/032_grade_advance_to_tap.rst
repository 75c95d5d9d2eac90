032: SRAM clocks fed two buffers up, without a bound
====================================================

With FLOW_SRAM_CLOCK_ADVANCE = 2 the clock stage feeds each clk_core SRAM
pin's buffer from the net two buffers above the one feeding the registers'
leaf buffers, where that net has room for one more load. The first version
climbed without a bound. On band A west it passed the tree's root net and
reached the tap net, which the balancing step later pads ahead of the root
buffer, so the SRAM buffers sat ahead of every pad::

    u_hist_0_0.u_mem   B_CLK  1.643 ns   (registers about 2.3 to 2.5 ns)
    u_hist_0_1.u_mem   B_CLK  1.632 ns
    u_hist_1_0.u_mem   B_CLK  2.829 ns   (root net full, not advanced)
    u_fft_0.u_mem      B_CLK  2.533 ns

A lead of 0.7 ns or more over the registers breaks the skew target of 0.6 ns
per domain, which counts SRAM clock pins with registers. On band B west the
leaves hang from the root net directly, whose ten loads left no room, so the
two SRAMs there kept their old feed and still failed::

    8_route_global   func   slow  setup WNS  -0.203 TNS    -0.374  hold WNS   0.206 ...
    -0.203  u_hist_1_0.u_mem/B_DOUT[31] to u_hist_1_0.dout_b[31]
    -0.171  u_hist_1_1.u_mem/B_DOUT[31] to u_hist_1_1.dout_b[31]

Run 033 stops the climb at the tree's root net.

===============================  ============  ============
Global route, func, slow         Run 031       Run 032
===============================  ============  ============
setup WNS                        -0.235        -0.203
setup TNS                        -1.126        -0.374
worst path                       u_hist_0_0    u_hist_1_0
hold WNS, fast                   +0.051        +0.050
===============================  ============  ============

The layout was not routed, and its area and overflow were not kept.
