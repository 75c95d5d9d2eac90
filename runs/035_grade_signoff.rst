035: the 150 MHz grade signed off
=================================

Run 035 is run 034's flow with the pins of release 1.3. The floorplan takes
every signal pin's layer and shape from release 1.2's floorplan DEF
(FLOW_PINS_DEF), and the pin section of the grade's floorplan DEF then
differs from the release's only in its pins being FIXED. Everything after
the floorplan was placed and routed again::

    9_eco            func   slow  setup WNS  -0.020 TNS    -0.048  hold WNS   0.249 TNS     0.000 ns
    9_eco            func   fast  setup WNS   1.996 TNS     0.000  hold WNS   0.077 TNS     0.000 ns
    9_eco            shift  slow  setup WNS   1.647 TNS     0.000  hold WNS   0.249 TNS     0.000 ns

The flow's worst path, from m_axis_tready to u_output.pending[1][15] at
-0.020 ns, carries a 0.684 ns delay cell from hold repair ahead of the
register. The flow's timing reads setup worse than sign-off (section
"Targets and results" of the README), and sign-off put that path at
+0.094 ns at the slow corner, so run 021's remedy for the ready input was not
applied. Sign-off, with ``--record``::

    PASS  frozen       4 of 4 items passed
    PASS  slack        39 of 39 items passed
    PASS  bench        16 of 16 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc ...
    SIGNOFF PASS pda_150: 30 passed; not applicable: rebuilt, levels, faults, record

    setup/func/slow_1p08V_125C   0.017797 ns, u_hist_1_0.u_mem/B_DOUT[31] to u_hist_1_0.dout_b[31]$_DFF_P_/D
    setup/func/typ_1p20V_25C     1.3449 ns, m_axis_tready to u_output.pending[1][15]$_DFFE_PP0P_/D
    hold/func/fast_1p32V_m40C    0.085976 ns, u_fft.bank1_ren$_DFF_PP0_/Q to u_fft_1.u_mem/B_MEN
    recovery/shift/slow_1p08V_125C  1.7016 ns, rst_core_n to u_accum.power[10]$_DFF_PP0_/RESET_B

The five worst clk_core paths at the slow corner are the four history reads
and the ready input::

    +0.0178  u_hist_1_0.u_mem to u_hist_1_0.dout_b[31]
    +0.0323  u_hist_1_1.u_mem to u_hist_1_1.dout_b[31]
    +0.0939  m_axis_tready to u_output.pending[1][15]
    +0.1062  u_hist_0_0.u_mem to u_hist_0_0.dout_b[31]
    +0.1152  u_hist_0_1.u_mem to u_hist_0_1.dout_b[31]

The worst read is now u_hist_1_0's. Its B_CLK comes from the band B west root
buffer through its own buf_8 at 1.954 ns, behind the six pads that balance
that tree, and its capture register sits on the channel's tree at 1.707 ns.
At global route the advance had taken this read from -0.203 ns (run 032,
not advanced) to -0.025 ns (run 034), and sign-off leaves it +0.018 ns. The own checks
on the final database::

    PASS  clock_insertion_core  2.406 ns against 2.7 ns
    PASS  clock_skew_core  0.488 ns against 0.6 ns
    PASS  clock_insertion_fe  1.583 ns against 2.7 ns
    PASS  clock_skew_fe  0.315 ns against 0.6 ns
    PASS  clock_layers  100.00% of 79030 um of 233 trunk nets (0 unrouted, 0.0 um off the rule) ...
    PASS  top_layers  no net above its highest layer ...
    PASS  utilization  52.5% without the layout's 31084 um2 of buffers, 53.8% with them, reported on the frozen outline
    PASS  scan_shift  all 8 chains intact ...
    8 passed, 0 failed

The SRAM advance shows in the core skew, 0.488 ns against release 1.3's
0.270 ns, inside the target of 0.6 ns. The final DEF's digest is
67b85645d6a9.

=================================  =====================  =====================
Slow corner unless named           release 1.3            run 035
=================================  =====================  =====================
clk_core period                    7.518 ns               6.666 ns
setup, func (sign-off)             +0.710                 +0.018
hold, fast (sign-off)              +0.078                 +0.086
worst path                         u_hist_0_0 read        u_hist_1_0 read
clk_core insertion / skew          2.347 / 0.270          2.406 / 0.488
placed cells                       37,882                 38,424
standard-cell area                 643,863 um2            645,970 um2
power, workload, typical           32.5 mW                36.1 mW
IR drop, VDD                       0.052%                 0.058%
bin cycles, levels 0 / 1 / 2       1,317 / 1,189 / 1,062  1,316 / 1,189 / 1,061
=================================  =====================  =====================

``make pda_150-handoff`` wrote the grade's views, whose read-back timed the
netlist, SPEF and hand-off SDC alone at setup 0.018, 1.345 and 2.069 ns and
hold 0.256, 0.169 and 0.086 ns in func at the slow, typical and fast
corners. ``make handoff-pins`` found the grade's LEF equal to release 1.3's
in size and in every pin's layer and shape (95 pins, 0 differences), and
failed, as it must, on a copy with clk_core's shape moved by one site.

The grade's bench ran with its patch (verification document, section
"150 MHz grade"). The density rules of the DRC deck, ATPG and chip-level
checks with the views were not run, as for the releases.
