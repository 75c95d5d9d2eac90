021: the whole trunk drawn, the trees balanced on it, release 1.1
=================================================================

Run 020 left 8.3 um of clk_core_free_channel off the trunk rule, because the
trunk planner found no corridor for that net. Its driver and three of its
loads stand under one VSS TopMetal1 strap, 350 um apart. The trunk's cause
log named the driver's rib in 392 of the 400 spine rows tried:

    left to the router: clk_core_free_channel: no free corridor in 400 spine rows,
      blocked at clk_core_free_channel_buffer/X 392 ...

Planned alone, the same net found a corridor at once (spine at y = 719.46 um,
ribs at x = 1080.08 and 1093.76 um beside the strap). The ribs that took
those tracks in run 020 belonged to nets planned earlier, longest first. The
planner now plans a net that found no corridor first in a further pass, in
which every corridor is taken up and planned again, and no later net may take
that net's corridor up. A first try without that last rule failed again in
three passes: the channel net got its corridor first, and a later net that
found none took it up as the net that blocked it most. With the rule, the
second pass plans all 260 nets, and the nets left over once stay first when
the trunk is planned again after balancing.

Run 017 balanced the trees on placement estimates and then drew the trunk.
The estimates read the long trunk nets much slower than their drawn wiring:
an SRAM clock pin arrived at 2.96 ns on the estimates and at 2.14 ns with the
drawn trunk extracted, and the trees moved apart by different amounts. The
trunk stage now extracts the drawn trunk nets alone, times the trees with
them and the other nets estimated, and moves one padding buffer per tree and
round: a tree whose middle arrival lies more than 0.07 ns after its clock's
target loses the buffer at the head of its chain, one that lies more than
0.07 ns before it gains one. The target is the latest tree without padding.
After three rounds the trunk is planned and drawn again on the final trees
(build/pda/reports/trunk_balance.txt)::

    round 0: target clk_fe 1.426 ns, clk_core 2.124 ns
      _00459_   clk_core 2.536 ns, +0.412 against the target, 3 padding buffers remove
      _00456_   clk_core 1.900 ns, -0.223 against the target, 1 padding buffers add
    round 3: target clk_fe 1.391 ns, clk_core 1.983 ns
      (every clk_core tree between 1.925 and 2.059 ns)

The trunk stage ends with 253 trunk nets (260 before, since 7 padding
buffers went), all drawn.

Figures
-------

Run 021 is the layout of commit e7a99d5 (flow inputs as in release 1.1),
built by ``make final`` and judged by ``signoff run signoff/pda.toml -j 8
--record``, which ended ``SIGNOFF PASS pda: 29 passed; not applicable:
frozen, rebuilt, levels, faults, record``. The clock figures at the slow
corner are the own checks' (``make own-checks``), those at the typical and
fast corners come from ``make report-clocks`` on the flow's extraction, which
at the slow corner reads 0.1 ns less insertion than the own check.

=========================================  ================  ================
Figure                                     Run 020           Run 021
=========================================  ================  ================
clock wire on the trunk rule               99.99%, 8.3 um    100.00%, 0.0 um
                                           off (260 nets)    off (253 nets)
clk_core insertion, own check, slow        2.480 ns          2.256 ns
clk_core skew, own check, slow             0.522 ns          0.248 ns
clk_fe insertion, own check, slow          1.509 ns          1.618 ns
clk_fe skew, own check, slow               0.230 ns          0.187 ns
clk_core latest / skew, typical            1.510 / 0.300 ns  1.358 / 0.137 ns
clk_core latest / skew, fast               1.027 / 0.203 ns  0.928 / 0.102 ns
clk_fe latest / skew, typical              0.909 / 0.131 ns  0.963 / 0.093 ns
clk_fe latest / skew, fast                 0.603 / 0.084 ns  0.639 / 0.058 ns
worst clock transition, clk_core, slow     0.205 ns          0.216 ns
worst clock transition, clk_fe, slow       0.194 ns          0.196 ns
hold cells (hold*), count                  3,341             2,967
hold cells, area                           34,162 um2        31,200 um2
cells without fill                         43,253            42,871
standard-cell area                         684,934 um2       681,837 um2
setup, func, slow (sign-off)               +0.744 ns         +0.756 ns
setup, shift, slow (sign-off, recovery)    +1.647 ns         +1.727 ns
hold, fast (sign-off)                      +0.097 ns         +0.106 ns
hold, slow (sign-off)                      +0.224 ns         +0.251 ns
power, workload (sign-off)                 32.47 mW          32.44 mW
=========================================  ================  ================

clk_fe is later than before, by 0.11 ns at the slow corner, because its
target is now its latest unpadded tree on the drawn wiring. It stays far
inside the 2.7 ns bound, and its skew fell. The worst clock transitions are
at tree roots and taps, far inside the 0.5 ns limit. Cell counts and areas
come from ``flow/cell_classes.py`` on each run's 9_eco DEF.

Worst paths
-----------

From the sign-off's reports of run 021 (setup and recovery at the slow
corner, hold at the fast corner, both modes):

==============  =========  ========  ==============================================
Check           Clock      Slack ns  Path
==============  =========  ========  ==============================================
setup, func     clk_core   +0.756    u_product.pair_x1[19] to u_product.im_low[24]
setup, func     clk_core   +1.075    m_axis_tready to u_output.pending[3][25]
recovery, func  clk_core   +3.011    u_core_reset.stage2 to u_refit.a3[17]/RESET_B
setup, shift    clk_core   +1.727    rst_core_n to u_refit.a3[19]/RESET_B (recovery
                                     through the test-mode reset bypass)
hold, both      clk_fe     +0.106    u_ingest.hist_wdata[22] to u_hist_1_1 A_DIN[22]
hold, typical   clk_fe     +0.175    u_ingest.hist_waddr[2] to u_hist_1_1 A_ADDR[2]
==============  =========  ========  ==============================================

The path from m_axis_tready, the worst functional setup path of run 020 at
+0.744 ns, now has +1.077 ns to u_output.pending[2][1] and +1.075 ns to
pending[3][25]. Its input budget counts from the mean clk_core arrival,
which fell from 1.938 to 1.869 ns with the rebalanced tree; that gives 69 ps
of the 333 ps gained, and the rest comes from the capture clock and the
ECO's cells on the input, which this record does not break down further. The
worst functional setup path is now inside the product unit's arithmetic. If
the ready path's margin fell again, the first step would be to replace the
hold buffer and the 0.48 ns delay cell on the input by one delay cell sized
to the 0 ns minimum delay, and the second to split the and2 that fans the
ready out to the eight entries' load enables.

What was checked and what was not
---------------------------------

``make trunk-check-fault``, the trunk check's run on a copy of the final DEF
with the trunk's TopMetal1 moved to Metal4, failed as it must (662 FAIL
lines, "trunk check: FAIL"), and ``make trunk-check`` passed on the real DEF
(86,723.7 of 86,723.7 um). The own checks pass 8 of 8 on run 021. The
release build (record 022) repeats the whole sign-off from a clean checkout.
No chip-level timing was run with the new views.
