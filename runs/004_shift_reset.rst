004: reset recovery in shift mode
=================================

The first timing report of 7_cts in shift mode failed recovery at the slow corner::

    7_cts   shift  slow  setup WNS  -1.066 TNS  -95.379 ns
    Startpoint: rst_core_n (input port clocked by clk_core)
    Endpoint: u_fft.issue_stage[2]$_DFFE_PP0P_ (recovery check against rising-edge clock clk_core)
                            0.000    3.036 ^ input external delay
    ... 20 buffers of a rebuffered chain ...
                                     8.258   data arrival time
                            7.500    7.500   max_delay

In test mode the reset ports reach every flop directly, bounded by set_max_delay 7.5. After the tree the
port's input delay counts from the mean clock arrival (3.04 ns), and -ignore_clock_latency does not take
that part out, so the reset tree has about 4.2 ns. The stage repaired in the functional mode only, where
the same flops are reset from the synchronizer, so nothing had built the shift mode's reset tree.

Fix: from the clock tree on, every stage times and repairs four scenes at once, func and shift at the slow
and fast corners, each SDC read with its corner's derates.

=========================  ==========  ==========
shift, slow corner         Run 004     Run 005
=========================  ==========  ==========
setup WNS                  -1.066 ns   +1.213 ns
setup TNS                  -95.379 ns  0
=========================  ==========  ==========

The budget itself stands as the constraints give it: a tree that gets later costs the reset tree as much.
