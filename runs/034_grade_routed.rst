034: every core SRAM advanced, routed and signed off but for its pins
=====================================================================

An advanced pin whose leaf feeds are all full now takes the nearest leaf's
root net, which the fanout split divides later. Every clk_core SRAM pin was
then fed above the registers' depth, and global routing came within 0.07 ns::

    u_hist_1_0.u_mem   B_CLK from clkbuf_leaf_3_clk_core_free_band_b_west, fed from clk_core_free_band_b_west
    8_route_global   func   slow  setup WNS  -0.065 TNS    -0.171  hold WNS   0.221 ...
    8_route_global   func   fast  setup WNS   1.982 TNS     0.000  hold WNS   0.050 ...

The worst four were still history reads (-0.065 to -0.025 ns), and one twiddle
multiply path met at -0.001 ns. The global router left 5 gcells one track
over, all with free tracks beside them, so the run went on to detailed
routing (0 violations) and the timing ECO::

    9_eco            func   slow  setup WNS  -0.004 TNS    -0.007  hold WNS   0.243 ...
    9_eco            func   fast  setup WNS   2.022 TNS     0.000  hold WNS   0.076 ...

The flow's worst paths after the ECO were two from m_axis_tready at -0.004
ns. Sign-off passed its timing, 39 of 39 items at every corner and mode, and
failed the frozen comparison with release 1.3::

    FAIL  frozen       2 of 4 items passed
        fail pins: 82 changes: m_axis_tdata[0] (was Metal3 1915.92 467.36 1916.64 467.56, is Metal3 1915.92 186.8 1916.64 187.0) ...
        fail pin_order: 60 changes ...

The floorplan's pin placer orders the pins by the netlist, so the grade's new
netlist moved them within their edges. The floorplan gained FLOW_PINS_DEF,
which takes every signal pin's layer and shape from a released DEF; the
grade reads release 1.2's floorplan, whose pins release 1.3 kept (run 035).
The sign-off run was stopped once its layout was superseded, before DRC and
mutants, so it has no verdict.

=====================  ==========  ==========
func, slow (flow)      Run 033     Run 034
=====================  ==========  ==========
global route WNS       -0.194      -0.065
global route TNS       -0.472      -0.171
after the ECO WNS      not routed  -0.004
=====================  ==========  ==========
