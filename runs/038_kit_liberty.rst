038: both releases timed with the kit's cell Liberty
====================================================

Sign-off times the standard cells with the open flow's platform copies of the
cell Liberty (revision 0.1.3, $FLOW_HOME/platforms/ihp-sg13g2/lib), which is
its default for ihp-sg13g2, while synthesis, the layout and the hand-off
views use the kit's own files (revision 0.1.4,
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib). Run 016 found each cell 4 to
6% slower in the kit's files on the worst path of that run. The grade's
sign-off margin of +0.018 ns (run 035) was therefore measured on the faster
views, while the flow's own timing of the same database read -0.020 ns. Run
038 times release 1.3 (build/eco1/final/pda.def, a98eb82afbdc) and release
1.4 (build/pda_150/final/pda.def, 67b85645d6a9) again with the kit's cell
Liberty at all three corners, and compares the result with the releases'
last sign-off runs.

Configurations
--------------

Two analysis configurations, signoff/analysis/pda_eco1_kit_liberty.toml and
signoff/analysis/pda_150_kit_liberty.toml, include the released configuration
unchanged (``include = "signoff/pda_eco1.toml"`` or ``"signoff/pda_150.toml"``)
and add one ``[[corner]]`` entry for each of the three corners, with ``lib``
set to the kit's file of that corner. The limits files give no corners, so
these entries are the whole corner list. Their names, roles and RC (slow with
max RC, typical nominal, fast min) are the defaults. ``lib`` replaces only
the cells' files. The SRAM keeps the kit's sg13g2_sram views through its
``[[macro]]`` entry. Every session script of the new runs reads::

    /opt/pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_<corner>.lib
    /opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_<corner>.lib

where the released runs read /opt/orfs/flow/platforms/ihp-sg13g2/lib for the
cells and the same SRAM files. ``signoff validate`` accepted both files, and
the runs printed no warning or note about the given ``lib``.

The grade's limits are in the SDC, not in the Liberty. constraints/func.sdc,
constraints/shift.sdc and the grade's copies set the derates at every corner
in both modes (late 1.113 on cells and 1.05 on nets, early 0.95 on both) and
``set_max_transition`` 1.0 ns on the design and 0.5 ns on clock paths. The
sign-off sessions read the SDC after the Liberty, whichever Liberty is read,
and the effective SDC of the new runs shows the same lines. The sdc check holds the
derates to its 5% bar and the transition limit to max_slew_ns = 1.0
(``derate/func``, ``limits/func`` and the shift items pass at 3 corners), and
the electrical check takes the tighter of the Liberty's and the SDC's limit on
each pin.

The kit's files, not the graded copies in build/kit, are the ``lib``.
flow/grade.py changes only max_transition in a copy (200 lines in each
corner, 2.5074 to 1.0 ns) and leaves every table alone. The SDC's limit is
already 1.0 ns or tighter, so either file gives the same delays, checks and limits.
A cross-check run of release 1.4 with the graded copies
(build/signoff-kitlib/pda_150_graded) gave every figure and every slack,
electrical and sdc item equal to the run with the kit's files. It differs
only in the corners check. There a file outside $PDK_ROOT and $FLOW_HOME
counts as the project's own::

    note: slow_1p08V_125C takes the project's own build/kit/sg13g2_stdcell_slow_1p08V_125C.lib as given

and the check adds the ``arcs`` and ``shadowed`` items but drops the
``supply`` item, which reads the supply from a kit file's name. With the
kit's own files, sign-off also does not depend on a file that the flow's
script writes.

Commands
--------

Each run took 2.4 to 2.6 minutes::

    signoff run signoff/analysis/pda_150_kit_liberty.toml --only timing --out build/signoff-kitlib/pda_150_kit_liberty -j 4
    signoff run signoff/analysis/pda_eco1_kit_liberty.toml --only timing --out build/signoff-kitlib/pda_eco1_kit_liberty -j 4
    signoff run build/signoff-kitlib/pda_150_graded.toml --only timing --out build/signoff-kitlib/pda_150_graded -j 4

The figures before are from the released runs, build/signoff/pda_eco1 and
build/signoff/pda_150 (sign-off 1.6d, the same version). Their DEF, netlist
and SDC digests equal today's files, and so do the new runs'. Per-clock figures are the first path of
each path group in OUT/timing/MODE/CORNER/setup.rpt and hold.rpt, read by
build/signoff-kitlib/tools/worst.py.

Release 1.4::

    FAIL  slack        38 of 39 items passed
            fail setup/func/slow_1p08V_125C: -0.006667 ns (at least 0), m_axis_tready to u_output.pending[1][15]$_DFFE_PP0P_/D; 3 of 10825 endpoints miss, by 0.0172 ns in all
    figures: period_ns=6.666 setup_slack_ns=-0.006667 hold_slack_ns=0.076834 ...
    SIGNOFF FAIL pda_150_kit_liberty (not signed off): 7 passed; failed: slack; not run: ...

Release 1.3::

    PASS  slack        39 of 39 items passed
    figures: period_ns=7.518 setup_slack_ns=0.61904 hold_slack_ns=0.072944 ...
    SIGNOFF PARTIAL pda_eco1_kit_liberty (not signed off): 8 passed; not run: ...

The parasitics, corners, electrical, constrained, clocks, sdc and exceptions
checks passed in both releases.

Results
-------

Worst slack in ns as sign-off counts it, over every path of the mode and
corner (setup with recovery and output paths, hold with removal and output
paths), with the platform's views (0.1.3, the released runs) and the kit's
(0.1.4):

=======  =====  =======  =====  ======  ======  ======  ======
Release  Mode   Corner   Check  0.1.3   0.1.4   Change  Result
=======  =====  =======  =====  ======  ======  ======  ======
1.3      func   slow     setup  +0.709  +0.619  -0.090  pass
1.3      func   slow     hold   +0.267  +0.250  -0.017  pass
1.3      func   typical  setup  +2.223  +2.114  -0.109  pass
1.3      func   typical  hold   +0.173  +0.166  -0.007  pass
1.3      func   fast     setup  +2.958  +2.866  -0.092  pass
1.3      func   fast     hold   +0.078  +0.073  -0.005  pass
1.3      shift  slow     setup  +2.829  +2.784  -0.045  pass
1.3      shift  slow     hold   +0.267  +0.250  -0.017  pass
1.3      shift  typical  setup  +4.577  +4.546  -0.031  pass
1.3      shift  typical  hold   +0.173  +0.166  -0.007  pass
1.3      shift  fast     setup  +5.546  +5.519  -0.027  pass
1.3      shift  fast     hold   +0.078  +0.073  -0.005  pass
1.4      func   slow     setup  +0.018  -0.007  -0.024  FAIL
1.4      func   slow     hold   +0.256  +0.241  -0.015  pass
1.4      func   typical  setup  +1.345  +1.269  -0.076  pass
1.4      func   typical  hold   +0.169  +0.157  -0.012  pass
1.4      func   fast     setup  +2.069  +1.996  -0.073  pass
1.4      func   fast     hold   +0.086  +0.077  -0.009  pass
1.4      shift  slow     setup  +1.702  +1.661  -0.041  pass
1.4      shift  slow     hold   +0.256  +0.241  -0.015  pass
1.4      shift  typical  setup  +3.569  +3.539  -0.029  pass
1.4      shift  typical  hold   +0.169  +0.157  -0.012  pass
1.4      shift  fast     setup  +4.605  +4.573  -0.032  pass
1.4      shift  fast     hold   +0.086  +0.077  -0.009  pass
=======  =====  =======  =====  ======  ======  ======  ======

The same by capture clock (the clk_core and clk_fe path groups, without the
asynchronous group of recovery and removal checks and the group of the
set_max_delay bounds on the reset inputs and the crossings):

=======  =====  =======  ========  ===========  ===========  ==========  ==========
Release  Mode   Corner   Clock     Setup 0.1.3  Setup 0.1.4  Hold 0.1.3  Hold 0.1.4
=======  =====  =======  ========  ===========  ===========  ==========  ==========
1.3      func   slow     clk_core  +0.710       +0.619       +0.313      +0.303
1.3      func   slow     clk_fe    +3.680       +3.622       +0.267      +0.250
1.3      func   typical  clk_core  +2.223       +2.114       +0.173      +0.166
1.3      func   typical  clk_fe    +4.185       +4.180       +0.197      +0.171
1.3      func   fast     clk_core  +2.958       +2.866       +0.078      +0.073
1.3      func   fast     clk_fe    +4.383       +4.379       +0.104      +0.087
1.3      shift  slow     clk_core  +21.810      +21.763      +0.313      +0.303
1.3      shift  slow     clk_fe    +22.521      +22.493      +0.267      +0.250
1.3      shift  typical  clk_core  +22.552      +22.517      +0.173      +0.166
1.3      shift  typical  clk_fe    +23.019      +22.988      +0.197      +0.171
1.3      shift  fast     clk_core  +22.956      +22.926      +0.078      +0.073
1.3      shift  fast     clk_fe    +23.277      +23.261      +0.104      +0.087
1.4      func   slow     clk_core  +0.018       -0.007       +0.332      +0.305
1.4      func   slow     clk_fe    +3.822       +3.806       +0.256      +0.241
1.4      func   typical  clk_core  +1.345       +1.269       +0.169      +0.159
1.4      func   typical  clk_fe    +4.189       +4.176       +0.182      +0.158
1.4      func   fast     clk_core  +2.069       +1.996       +0.086      +0.077
1.4      func   fast     clk_fe    +4.397       +4.388       +0.101      +0.084
1.4      shift  slow     clk_core  +21.444      +21.399      +0.333      +0.305
1.4      shift  slow     clk_fe    +22.223      +22.188      +0.256      +0.241
1.4      shift  typical  clk_core  +22.338      +22.306      +0.169      +0.159
1.4      shift  typical  clk_fe    +22.856      +22.829      +0.182      +0.158
1.4      shift  fast     clk_core  +22.827      +22.791      +0.086      +0.077
1.4      shift  fast     clk_fe    +23.188      +23.167      +0.101      +0.084
=======  =====  =======  ========  ===========  ===========  ==========  ==========

The worst paths, with the kit's views:

* Release 1.4, func, slow, setup: m_axis_tready to
  u_output.pending[1][15]$_DFFE_PP0P_/D, -0.0067 ns (released +0.0939 ns). The
  other two failing endpoints are m_axis_tready to
  u_output.pending[3][4]$_DFFE_PP0P_/D, -0.0057 ns, and
  u_hist_1_0.u_mem/B_DOUT[31] to u_hist_1_0.dout_b[31]$_DFF_P_/D, -0.0049 ns
  (released +0.0178 ns, the released worst path). 18 endpoints are under
  +0.05 ns, against 2 before.
* Release 1.4, typical and fast setup: m_axis_tready to
  u_output.pending[3][4]$_DFFE_PP0P_/D, +1.269 and +1.996 ns.
* Release 1.4, hold: u_ingest.hist_wdata[18]$_DFFE_PP0P_/Q to
  u_hist_1_1.u_mem/A_DIN[18] at slow (+0.2415), s_axis_tdata[20] to
  u_ingest.u_buffer.slot_data[1][20]$_DFFE_PP0P_/D at typical (+0.1575),
  u_fft.bank1_ren$_DFF_PP0_/Q to u_fft_1.u_mem/B_MEN at fast (+0.0768).
* Release 1.3, func, slow, setup: u_product.pair_x2[9]$_DFF_P_/Q to
  u_product.re_high[21]$_DFF_P_/D, +0.619 ns (+0.886 ns before). The released
  worst path, u_hist_0_0's read, is now +0.686 ns (+0.709 before). At typical
  and fast the worst is m_axis_tready to u_output.pending[4][23], +2.114 and
  +2.866 ns.
* Release 1.3, hold: u_ingest.hist_wdata[18]$_DFFE_PP0P_/Q to
  u_hist_1_0.u_mem/A_DIN[18] at slow (+0.2500), u_accum.sram_ren$_DFF_PP0_/Q
  to u_acc.u_mem/B_MEN at typical and fast (+0.1661, +0.0729).
* Shift, both releases: the worst setup-side path is the recovery of rst_core_n at
  u_accum.power[16] (1.3) or u_accum.power[10] (1.4) RESET_B, and hold is as
  in func.

On release 1.4's failing path the kit's views add 0.059 ns to the data path
from the port (2.885 to 2.945 ns, 2.1%). The clock pin that the input delay
counts from (u_fft.product_re[6]/CLK) arrives 0.021 ns later, and the capture
clock 0.020 ns earlier. The register's setup time grows by 0.001 ns. In all,
the slack moves by 0.101 ns. The SRAM read loses 0.023 ns although the SRAM
Liberty is the same. Its clock reaches B_CLK 0.013 ns later, and the capture
register's clock arrives 0.018 ns earlier, less 0.009 ns of added
reconvergence credit. The kit's views give pin capacitance as a range where
the platform's give one value (run 016), so the early capture clock sees less
load than the late launch clock (17.1 against 19.4 fF on the clk_core pin).
Hold margins fall by 5 to 27 ps and stay positive at every corner.

Verdict
-------

Release 1.4 does not meet timing on the kit's current cell views. Setup in
func at the slow corner is -0.0067 ns on m_axis_tready to
u_output.pending[1][15]$_DFFE_PP0P_/D (3 of 10,825 endpoints, -0.0172 ns in
all). The same path reads -0.020 ns in the flow's timing (run 035). Every
other mode, corner and check passes, and hold passes everywhere. Release 1.3
meets timing on the kit's views at every corner in both modes, with setup
+0.619 ns and hold +0.073 ns. No change was made to the design, the released
configurations or signoff/pending.

The released configurations are unchanged, and these runs wrote only to
build/signoff-kitlib, not to the released output folders in build/signoff.
