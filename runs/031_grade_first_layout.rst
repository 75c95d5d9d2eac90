031: the 150 MHz grade through the released flow
================================================

The first layout of the grade ran the released flow unchanged on release
1.3's sources, with the grade's constraints (clk_core at 6.666 ns, crossings
and reset inputs bounded at 6.6 ns). Synthesis at the new period gave 31,736
instances with 1,005 buffers, and the netlist with scan flops fills 52.3% of
the frozen core. The repair after the clock tree left four endpoints, and
global routing ended at -0.235 ns::

    7_cts            func   slow  setup WNS  -0.201 TNS    -0.740  hold WNS  -0.899 ...
    8_route_global   func   slow  setup WNS  -0.235 TNS    -1.126  hold WNS   0.234 ...
    8_route_global   func   fast  setup WNS   1.880 TNS     0.000  hold WNS   0.051 ...

The failing paths were the four history SRAM reads and the ready input. The
read of u_hist_0_0 at global route::

    2.885 ^ u_hist_0_0.u_mem/B_CLK (clk_core_free_band_a_west, leaf copy)
    8.763 ^ u_hist_0_0.u_mem/B_DOUT[31]   5.878 ns clock to output, derated
    8.967   u_hist_0_0.dout_b[31]/CLK (clk_core_free_channel, leaf 4)
   -0.235   slack

The SRAM sits at the registers' depth of band A west's tree, but its leaf
copy drives a long wire to the macro pin, and its capture register is on the
channel's tree, so the two share only the root and centre buffers (0.136 ns
of pessimism removed). The SRAM's clock came 0.58 ns after its capture
register's. The ready input m_axis_tready reached u_output.pending[1][5] at
-0.056 ns through two hold cells (0.473 and 0.369 ns) and a chain of three
slew buffers to the eight entries.

The plan's first means follows from this: clock each core SRAM earlier than
its capture registers. Its addresses and enables had 2.8 ns or more to spare
in release 1.2, so they can pay for it. The clock stage gained
FLOW_SRAM_CLOCK_ADVANCE (run 032).

=====================================  =========  ==========
Run 031, slow corner                   CTS        global route
=====================================  =========  ==========
setup WNS, func                        -0.201     -0.235
setup TNS, func                        -0.740     -1.126
failing endpoints                      4          5
hold WNS, fast                         n/a        +0.051
=====================================  =========  ==========

The run was judged at global route and not routed. Its DEF and congestion
report were overwritten by run 032, so the table of runs gives no area or
overflow for it.
