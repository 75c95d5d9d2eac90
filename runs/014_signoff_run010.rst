014: whole sign-off of run 010
===============================

``signoff run signoff/pda.toml --record`` on the routed database of run 010
(commit bc3a5a3: DATA_WIDTH 12, GDS merged with the SRAMs' layout) took 19.6
minutes on 8 cores and ended::

    PASS  structure    6 of 6 items passed
    PASS  crossings    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        39 of 39 items passed
    PASS  clocks       16 of 16 items passed
    PASS  power        4 of 4 items passed
    PASS  routing      6 of 6 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  lvs          10 of 10 items passed
    PASS  ir           2 of 2 items passed
    PASS  rtl          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
            note: density was not checked
    SIGNOFF PASS pda: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

An earlier run on the same flow before the fixes of runs 008 and 009 (a clock
buffer named like its net, a reset tree behind tie cells, trunk nets without
parasitics) had failed ten checks: the netlist could not be read by the
synthesis tool of the sign-off, so rtl, structure, crossings, equiv, power,
ir and gatesim stopped, parasitics missed 36 trunk nets, and electrical found
34 pins over the 1.0 ns slew limit (worst u_hist_0_1.dout_b[20] RESET_B at
1.353 ns).

================================  =============================================
Figure (slow corner unless said)  Sign-off run
================================  =============================================
setup slack, func / shift         +0.489 / +1.777 ns
hold slack, fast / slow           +0.095 / +0.250 ns
clock latency, skew (command)     2.089 ns, 0.246 ns
clock slew at typical             86.5 ps (limit 150)
router violations, DRC markers    0, 0
static IR drop                    0.08% (0.98 mV)
power, workload                   32.3 mW (macros 11.6 mW)
mutants caught, all / control     90%, 80%
lines, branches covered           99.9%, 99.8%
cells placed, cell area           41,108, 662,800 um^2
core, die                         1,892.64 x 1,258.74 um, 1,912.8 x 1,281.42 um
================================  =============================================

The project's own checks on the same database (``signoff/own_checks.sh``)::

    PASS  clock_insertion_core  2.598 ns against 2.7 ns
    PASS  clock_skew_core  0.337 ns against 0.6 ns
    PASS  clock_insertion_fe  1.298 ns against 2.7 ns
    PASS  clock_skew_fe  0.197 ns against 0.6 ns
    OPEN  clock_layers  97.7% of 70402 um of 264 trunk nets ... against 100%
    OPEN  top_layers  2 of 41605 nets above their highest layer
    PASS  utilization  53.1% without the layout's 26138 um2 of buffers
    PASS  scan_shift  all 8 chains intact

The two open items were listed in signoff/pending and led to runs 011 to 013.
The nets above Metal5 are
two clock leaf nets of the tree builder (clknet_1_2__f_clk_fe_free with 26
shapes and clknet_3_3__f__00458_ with 19 on TopMetal1): the trunk's layer
range reached nets that are not trunk. Density rules were not run (the
configuration does not ask for them).
