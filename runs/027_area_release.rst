027: the area work signed off, release 1.2
==========================================

Run 027 is the flow of run 025 (tie cells by place, no repair inside the
placer, hold repaired after the trunk with 0.05 ns in hand, scan chains in
leaf order), built from commit b7d53c1 with ``make final`` and judged by
``signoff run signoff/pda.toml -j 8 --record``. It gave run 025's layout
again, cell for cell, and ended::

    SIGNOFF PASS pda: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The own checks pass 8 of 8 (``make own-checks``). Run 028, the release
build, repeats both from a clean checkout (record 028).

Cells and area
--------------

By ``flow/cell_classes.py`` on the 9_eco DEF of each run, without fill:

================  ==============  ==============  ================
Class             Release 1.1     Run 027         Change
================  ==============  ==============  ================
tie cells         4,323  31,375   867    6,292    -3,456  -25,083
hold cells        2,967  31,200   1,457  15,921   -1,510  -15,279
repair buffers    3,807  28,116   2,993  25,374   -814    -2,742
fanout buffers    653    4,928    1,103  8,185    +450    +3,257
clock tree        962    19,242   922    18,953   -40     -289
port buffers      89     853      89     842      0       -11
logic             30,069 566,118  30,441 568,214  +372    +2,096
all, no fill      42,871 681,837  37,879 643,781  -4,992  -38,056
================  ==============  ==============  ================

Sign-off counts 37,872 placed cells and 643,782 um2; the 7 cells between
the two counts were not traced. The work's targets were at least 5,000 fewer
cells and 6% less area: run 027 has 4,992 fewer cells (11.6%) and 5.58% less
area, so both targets are missed by a little after four attempts (runs 023
to 026), and the release goes on with this figure. What limits them:

* The repair buffers are set by Liberty's fanout limit of 8, which binds
  every net. The scan enable alone takes 953 buffers to reach its 5,228 scan
  flops and clock gates (the least tree of eight-way buffers is about 750),
  the core reset behind its test-mode bypass 488, and flop outputs with wide
  fanout 707. Without the placer's repair, the electrical repair after port
  buffering adds 3,701 buffers in 1,144 nets (513 slew, 343 fanout and 58
  capacitance violations); what moved from repair to fanout buffers is the
  same work named by another step.
* The hold cells left sit on SRAM inputs (431, for 0.375 ns of data and
  0.294 ns of address hold at the fast corner), flop data pins (383) and
  scan links between leaves (373). 827 of the 1,457 are sg13g2_buf_1, which
  the hold repair strings where a delay cell would do with fewer cells but
  no less area (a buf_1 is 7.26 um2, a dlygate4sd1 14.52 um2).
* The logic class grew by 372 cells and 2,096 um2. It holds every cell that
  the classes above do not name, the setup repairs' rebuilt logic among them,
  and was not broken down further.

Timing, clocks and power
------------------------

================================  ==============  ==============
Figure                            Release 1.1     Run 027
================================  ==============  ==============
setup, func, slow (sign-off)      +0.756          +0.710
setup, func, typical              +2.304          +2.223
setup, func, fast                 +2.998          +2.958
setup, shift, slow                +1.727          +2.829
hold, func, slow                  +0.251          +0.264
hold, func, typical               +0.175          +0.173
hold, func, fast                  +0.106          +0.078
hold, shift, fast                 +0.106          +0.078
setup, func, slow (flow)          +0.480          +0.619
hold, fast (flow)                 +0.097          +0.073
clk_core insertion / skew, slow   2.256 / 0.248   2.347 / 0.270
clk_fe insertion / skew, slow     1.618 / 0.187   1.666 / 0.234
clk_core latest / skew, typical   1.358 / 0.137   1.429 / 0.159
clk_core latest / skew, fast      0.928 / 0.102   0.975 / 0.124
clk_fe latest / skew, typical     0.963 / 0.093   0.971 / 0.104
clk_fe latest / skew, fast        0.639 / 0.058   0.640 / 0.057
trunk nets, clock wire on rule    253, 100.00%    226, 100.00%
power, workload, total            32.44 mW        32.52 mW
power, leakage                    9.63 uW         9.24 uW
static IR drop, VDD / VSS         0.050 / 0.046%  0.052 / 0.047%
================================  ==============  ==============

Slacks in ns. The slow-corner clock figures are the own checks', the
typical and fast ones ``make report-clocks`` on the flow's extraction. The
worst functional setup path is now an SRAM read, u_hist_0_0 B_DOUT[31] to its
capture register (+0.710 ns), the path the plan names as the one that binds.
The worst hold path is the accumulator SRAM's read enable from
u_accum.sram_ren (+0.078 ns at the fast corner). Leakage fell by 4%. Total power
rose by 0.25%: internal and switching power rose by 0.04 mW each, with 1%
more wire (1.814 against 1.797 m); the cause was not traced further.

What failed or went unchecked
-----------------------------

The first try of run 023 stopped in the clock stage (no SRAM leaf with room)
and the second in the ECO (a net left with a drawn mark after balancing);
both were mended before run 023 completed. Runs 023 to 026 were judged by
the flow's own timing and not signed off, and their clock and congestion
reports were overwritten by the next run. The scan chains' new order was
checked by the scan shift simulation of every chain (own check scan_shift)
and by tracing each chain in the clock stage; no ATPG was run on it.
