020: release 1.0, the closure build
===================================

Run 020 is the build of release 1.0: the whole flow from a clean checkout
with the front-end reset change, the 3:2 die, the end-of-life derate at every
setup corner, per-corner extraction (run 016), the drawn clock trunk (run 017)
and the clock tree fix of run 019, then the whole sign-off, the own checks
and the hand-off views.

Three builds of the same layout were made. A clean checkout of commit
eb887f6 ran ``make signoff SIGNOFF_CORES=8`` in 22.1 minutes. Every check
passed except ``record``, because runs/signoff.csv still held run 015's
figures and two new ones were missing (bench_pass_cycles now measures the
pass boundary, 1,717 against 3,300 from the last input word; cell area
+3.3%, wire length +2.3%; 5,886 excepted endpoints against 5,890).
``signoff run signoff/pda.toml --record`` on that build (18.3 minutes) ended
SIGNOFF PASS with 29 checks and wrote the new runs/signoff.csv (commit
2191f32). The release build is a clean checkout of commit ad6d77c, whose flow
inputs equal eb887f6's, with ``make signoff SIGNOFF_CORES=8`` and then
``make handoff``. Both together took 22.9 minutes, rebuilt the DEF with the same
digest (eddf05e776e7) and ended::

    SIGNOFF PASS pda: 30 passed; not applicable: frozen, rebuilt, levels, faults

The own checks on the same database::

    PASS  clock_insertion_core  2.480 ns against 2.7 ns
    PASS  clock_skew_core  0.522 ns against 0.6 ns
    PASS  clock_insertion_fe  1.509 ns against 2.7 ns
    PASS  clock_skew_fe  0.230 ns against 0.6 ns
    OPEN  clock_layers  99.99% of 86004 um of 260 trunk nets (0 unrouted, 8.3 um off the rule) ...
    PASS  top_layers  no net above its highest layer
    PASS  utilization  53.2% without the layout's 25256 um2 of buffers
    PASS  scan_shift  all 8 chains intact
    own checks: 1 open

The block is not signed off, because the clock-layer share stays open
(signoff/pending): 8.3 um of 86,004 um, all on clk_core_free_channel, for
which the drawn trunk found no corridor (run 017). For the same reason
``signoff run --release`` was not run.

Worst paths
-----------

From the sign-off's reports of this layout (setup at the slow corner, hold at
the fast corner, both modes). Each report lists the worst paths of each
group, so a clock's worst register-to-register path is shown only where it
is the worst of its group.

==============  =========  ========  ==============================================  ==========================
Check           Clock      Slack ns  Path                                            What limits it
==============  =========  ========  ==============================================  ==========================
setup, func     clk_core   +0.744    m_axis_tready to u_output.pending[2][1]/D       3.0 ns port budget, hold
                                                                                     buffers on the input
setup, func     clk_fe     +3.849    s_axis_tvalid to u_ingest.u_buffer.count[1]/D   4.5 ns port budget
setup, shift    clk_core   +1.647    rst_core_n to u_refit.a3[19]/RESET_B            recovery through the
                                     (recovery)                                      test-mode reset bypass
hold, both      clk_fe     +0.097    u_ingest.hist_wdata[18] to u_hist_1_1 A_DIN     the SRAM's hold time
hold, both      clk_core   +0.108    u_product.hist_raddr[7] to u_hist_0_1 B_ADDR    the SRAM's hold time
==============  =========  ========  ==============================================  ==========================

The worst functional setup path starts at the result stream's ready input,
which the SDC lets arrive 3.0 ns after the mean clock arrival (2.087 ns at
the slow corner). The ECO put a buffer and a delay cell (0.48 ns) on that
input for its 0 ns minimum delay, and the ready then fans out through the
output queue's load enables to all eight entries::

    5.0867   input external delay (3.0 ns budget + 2.087 ns reference arrival)
    5.4535   hold12897/X (sg13g2_buf_1)
    5.7627   hold11847/X (sg13g2_dlygate4sd1_1)
    6.4508   _27068_/X (sg13g2_and2_2), fanout 8
    8.0554   u_output.pending[2][1]/D, data arrival
    8.7995   data required, slack +0.744

Both hold paths end at SRAM pins, where the macro's Liberty asks 0.375 ns
(data) and 0.294 ns (address) of hold at the fast corner. The ECO's delay
cells hold them::

    0.6278   u_ingest.hist_wdata[18]/Q
    0.9955   after hold10150 (dlygate4sd3) and hold10151 (dlygate4sd2)
    0.8987   required: A_CLK 0.538 + 0.050 uncertainty + 0.375 hold time

In shift the functional clocks' paths have over 20 ns of slack. The worst
shift check is the recovery of the refit's registers from rst_core_n, which
reaches them directly in test mode.

Flow against sign-off
---------------------

The flow's own timing of the ECO stage (per-corner extraction, the kit's cell
Liberty) against the sign-off (its extraction, the open flow's copy of the
cell Liberty) on this layout, setup / hold in ns. In shift both columns give
the recovery check from rst_core_n, the worst of the setup-type checks there:

===========  ===============  ===============
Mode/corner  Flow             Sign-off
===========  ===============  ===============
func slow    0.494 / 0.215    0.744 / 0.224
func typ     1.969 / 0.150    2.084 / 0.171
func fast    2.754 / 0.087    2.849 / 0.097
shift slow   1.602 / 0.215    1.647 / 0.224
shift typ    3.814 / 0.150    3.848 / 0.170
shift fast   5.063 / 0.087    5.089 / 0.097
===========  ===============  ===============

The flow reads 0.25 ns less setup slack at the slow corner and 0.01 to
0.02 ns less hold slack. Run 016 showed that the parasitics now agree and
that the rest is the Liberty revision. The flow errs on the safe side, and
was left on the kit's views, which synthesis also reads.

Hand-off
--------

``make handoff`` read every view back once::

    LEF: macro pda, class BLOCK, 1916.64 x 1277.64 um, 95 pins (VDD POWER on TopMetal1, VSS GROUND on TopMetal1)
    DEF: design pda, die 1916.64 x 1277.64 um, 130084 instances, 43752 nets, 95 pins
    GDS: top cell pda, 1916.64 x 1277.64 um from (0.00, 0.00), 83 cells placed in it, 34 layers
    Liberty: pda_slow_1p08V_125C/pda, 184 timing arc sets (the typical and fast models alike)
    LVS netlist: pda_lvs.v, 130084 instances, 95 ports, supplies VDD VSS
    netlist, SPEF, SDC: pda_func.sdc at slow, 43260 instances, setup WNS 0.743 ns, hold WNS 0.224 ns
    netlist, SPEF, SDC: pda_func.sdc at fast, 43260 instances, setup WNS 2.849 ns, hold WNS 0.097 ns
    netlist, SPEF, SDC: pda_shift.sdc at slow, 43260 instances, setup WNS 1.647 ns, hold WNS 0.224 ns

Not run
-------

DRC without the density rules (the configuration does not ask for them);
no chip-level DRC or timing with the LEF and the Liberty models; no ATPG.
The flow's timing was not moved to the sign-off's Liberty revision.

The mutant draw of the release build caught 28 of 30 overall and 16 of 20 in
control logic, one more than before, since the malformed case now kills the
dropped-bin mutant.
