033: the advance bounded at the root net
========================================

The climb now stops at each tree's root net, whose driver the balancing step
pads later, so an advanced SRAM stays inside its own tree. Band A's SRAMs
were fed from their root nets and the accumulator's from two levels up::

    u_hist_0_0.u_mem   B_CLK from clkbuf_leaf_3_clk_core_free_band_a_west, fed from clk_core_free_band_a_west
    u_acc.u_mem        B_CLK from clkbuf_leaf_59_clk_core_free_band_b_east, fed from clknet_0_clk_core_free_band_b_east
    u_hist_1_0.u_mem   B_CLK on clkbuf_leaf_9_clk_core_free_band_b_west, 308 um from its pin

On band B west every leaf's feed is the root net, which was full, so the
clock stage still hung those two SRAMs on a leaf with the registers::

    8_route_global   func   slow  setup WNS  -0.194 TNS    -0.472  hold WNS   0.224 ...

Run 034 lets such a pin take the root net itself, whose fanout is split
below the limit of 8 later in the same stage. The layout was not routed, and
its area and overflow were not kept.
