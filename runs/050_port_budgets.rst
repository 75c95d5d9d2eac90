050: port budgets read as sign-off reads them
=============================================

Release 1.7's worst path, m_axis_tready to u_output.m_axis_tdata[3], read
+0.014 ns in the flow's timing and in the hand-off SDC and +0.002 ns at
sign-off (run 047). This run traces the 12 ps and changes the flow's timing
reports and the hand-off SDC so that they count the port budgets as sign-off
does. It reads the final databases and DEFs of releases 1.6 and 1.7 from a
release build of both (digests ecbf4ab5f48b and b55c15d6b36d), with their
sign-offs' SPEF and per-endpoint slacks. No layout was rebuilt. Scripts are
those of the commit that adds this record; the flow's figures below come from
flow/port_paths.tcl, which reads a stage exactly as flow/pda/timing.tcl does,
and flow/compare_port_paths.py.

Cause
-----

Both timers on sign-off's slow SPEF of release 1.7, func mode. The data path
(2.913 ns) and the capture clock agree within 0.3 ps. The 12 ps is the late
arrival of the register that each timer takes as the reference of the ready's
input budget::

    flow, before                                                sign-off
    2.1725 ^ u_refit.g_start_value[0].values[209]$_DFF_PP0_/CLK  2.1841 ^ u_cordic.x[4][3]$_DFF_P_/CLK
    5.1725 ^ input external delay                               5.1841 ^ input external delay
    8.0925   data arrival time                                  8.1039   data arrival time
    8.1064   data required time                                 8.1061   data required time
    0.0140   slack (MET)                                        0.0022   slack (MET)

Sign-off's SDC procedures take the register whose arrival, midway between
early and late, lies nearest the mean of all registers at the session's
corner. The layout tool's timer runs another branch of them, which also
counts the 14 SRAM clock pins as sinks (4,831 against 4,821 on clk_core).
That moves the mean by 0.45 ps, and single arrivals differ between the two
timers by up to 7 ps. Near the mean the registers stand about 0.05 ps apart
while their late arrivals spread over tens of picoseconds, so the two timers
land on different registers (midpoints 1.99930 and 1.99981 ns). The derates
are the same in both, and the flow's timing reports load one corner as
sign-off does, so neither explains it.

Comparing every port path showed two more differences, both larger:

* Outputs. The layout tool's timer counts a maximum output delay from the
  reference register's early arrival with the reconvergence credit, and a
  minimum one from its late arrival. Sign-off's timer takes the late arrival
  for maximum and the early one for minimum delays, on outputs as on inputs,
  with no credit. Every output therefore read 0.04 to 0.29 ns tighter in the
  flow than at sign-off, in setup and in hold (m_axis_tdata[30] at slow:
  +1.5465 against +1.8344 ns). The hand-off SDC turned the budgets into plain delays by the
  flow's rule without the credit, so its outputs read tighter still.
* Repair stages. With several scenes loaded, the layout tool's branch picks
  the register with the smallest largest distance from the mean over all
  scenes. On release 1.7's routed input to the ECO it picked
  u_hist_0_0.u_mem/B_CLK for clk_core, 1.941 ns late at the slow corner. The
  ECO read the ready path at +0.213 ns, where sign-off's reference register
  (u_refit.product_low[5], 2.1748 ns late) gives -0.021 ns.

Fix
---

Sign-off's timer (OpenROAD, as sign-off runs it) now reads the SDC of a routed
stage at each corner from the stage's DEF and extraction, in sign-off's order,
and writes the constraints as it holds them (flow/signoff_sdc.tcl). Each port
delay against a reference register is then written as a plain delay from the
clock port, with the register's late arrival added to maximum input delays and
taken off maximum output delays, and its early arrival used alike for the
minimum ones. The layout tool reads that file, so both timers see the same
budgets whatever their own reference semantics. flow/pda/timing.tcl does this
for every routed stage (reports/STAGE_signoff_MODE_CORNER.sdc, with
.referenced.sdc and .arrivals beside it), and the hand-off writes its
standalone SDC from the same files of the final DEF and sign-off's SPEF.
Each mode and corner takes sign-off's timer about 25 s, so a build's timing of
its two routed stages takes about 5 minutes longer.

The repair stages keep their reading unless FLOW_PORT_BUDGETS=signoff is set.
With it, the ECO stage reads each scene's budgets through the same script from
its routed input's DEF and extraction. The stages before extraction are not
covered. A release that sets the switch must also hold it in the ECO stage's
stamp (SETTINGS_9_eco, with flow/signoff_sdc.tcl in INPUTS_9_eco).

Results
-------

Worst port path per check, func mode, ns. The gap is the largest difference
between the flow's and sign-off's worst figure of a single port (89 setup and
87 hold figures per corner):

=======  ======  =====  ========  ========  ==========  ========  =========
Release  Corner  Check  Sign-off  Flow      Gap before  Flow      Gap after
                                  before                after
=======  ======  =====  ========  ========  ==========  ========  =========
1.7      slow    setup  +0.0022   +0.0140   288.1 ps    +0.0024   6.6 ps
1.7      slow    hold   +0.3656   +0.3668   285.9 ps    +0.3668   7.5 ps
1.7      typ     setup  +1.3154   +1.3067   183.8 ps    +1.3155   5.6 ps
1.7      typ     hold   +0.2038   +0.2063   183.0 ps    +0.2069   6.2 ps
1.7      fast    setup  +2.0314   +2.0313   135.0 ps    +2.0312   4.0 ps
1.7      fast    hold   +0.1070   +0.1099   135.0 ps    +0.1103   4.8 ps
1.6      slow    setup  +0.7911   +0.7858   267.7 ps    +0.7881   9.5 ps
1.6      slow    hold   +0.3561   +0.3642   267.4 ps    +0.3656   9.5 ps
1.6      typ     setup  +2.1018   +2.1018   172.6 ps    +2.1013   8.1 ps
1.6      typ     hold   +0.1930   +0.2005   172.2 ps    +0.2011   8.1 ps
1.6      fast    setup  +2.8600   +2.8602   117.6 ps    +2.8597   5.4 ps
1.6      fast    hold   +0.1006   +0.0990   117.4 ps    +0.0991   5.2 ps
=======  ======  =====  ========  ========  ==========  ========  =========

Of the 528 port figures of each release (3 corners), 84 lay within 1 ps of
sign-off's before and 380 after for release 1.7, 70 and 327 for release 1.6.
The flow's timing of release 1.7's ready path now reads +0.0024 ns at slow.

The remaining gaps are not the budgets. The same plain SDC read by sign-off's
timer on the same DEF and SPEF gives every port path at the slow corner
exactly sign-off's figure (292 paths of release 1.7, 484 of release 1.6,
0.00 ps apart). The layout tool's delay calculation differs from sign-off's
on some nets: on clknet_3_1__f_clk_fe_free, for example, it reduces the
driver's load to an effective 0.075 pF where sign-off's timer keeps
0.112 pF, and at the fast corner the clock reaches the registers below it
3.8 ps earlier. The largest single path apart is s_axis_tvalid to
u_ingest.u_buffer.count[1] in release 1.6, whose hold reads 30 ps tighter in
the flow at slow.

The hand-off SDCs written from these releases' final DEFs and sign-off's
SPEF, read back by the timer with the final netlist (worst slack of the whole
block, setup / hold, ns):

=======  ======  ===================  =============  =============
Release  Corner  Before               After          Sign-off
=======  ======  ===================  =============  =============
1.7      slow    0.014 / 0.240 (047)  0.002 / 0.240  0.002 / 0.240
1.7      typ     1.307 / 0.172 (047)  1.315 / 0.172  1.315 / 0.172
1.7      fast    2.032 / 0.083 (047)  2.031 / 0.083  2.031 / 0.083
1.6      slow    0.640 / 0.273 (043)  0.640 / 0.277  0.640 / 0.277
1.6      typ     2.102 / 0.145 (043)  2.102 / 0.171  2.102 / 0.171
1.6      fast    2.860 / 0.074 (043)  2.860 / 0.077  2.860 / 0.077
=======  ======  ===================  =============  =============

``make GRADE=pda_150_spare build/pda_150_spare/reports/9_eco_timing.txt``, on
release 1.7's ECO database and the flow's own extraction (both taken as
built), took 3 minutes and gave sign-off's worst slacks in both modes, where
run 047 read +0.014 ns (func) and +1.545 ns (shift) at slow::

    9_eco            func   slow  setup WNS   0.002 TNS     0.000  hold WNS   0.240 TNS     0.000 ns
    9_eco            func   typ   setup WNS   1.315 TNS     0.000  hold WNS   0.172 TNS     0.000 ns
    9_eco            func   fast  setup WNS   2.031 TNS     0.000  hold WNS   0.083 TNS     0.000 ns
    9_eco            shift  slow  setup WNS   1.533 TNS     0.000  hold WNS   0.240 TNS     0.000 ns
    9_eco            shift  typ   setup WNS   3.439 TNS     0.000  hold WNS   0.172 TNS     0.000 ns
    9_eco            shift  fast  setup WNS   4.483 TNS     0.000  hold WNS   0.083 TNS     0.000 ns

In the hand-off, the reference registers are sign-off's at every corner (u_cordic.x[4][3],
u_product.hist_raddr[4] and u_cordic.x[10][1] on clk_core of release 1.7).

With FLOW_PORT_BUDGETS=signoff the ECO's scenes on release 1.7's routed
input read the ready path at -0.021 ns (func, slow) and m_axis_tdata[30] at
+1.825 ns, against +0.213 and +1.361 ns without it. The ECO itself was not
run with the switch.

Not checked
-----------

* Shift mode was compared by its worst slacks only, not port by port. The
  per-port comparison ran on sign-off's SPEF, not the flow's own extraction.
* The flow's port paths lie within 1 ps of sign-off's only where the layout
  tool's delay calculation agrees with sign-off's timer, as above, and repair
  closes on the layout tool's figures.
* No release was rebuilt. With the switch unset the repair stages read the
  SDC as before, so their DEF digests should hold, which the next release
  build checks.
* The table's hand-off read-back used the final netlist of the release build.
  Through make, ``make GRADE=pda_150_spare`` of
  build/handoff-pda_150_spare/work/read_func_slow.txt and read_func_fast.txt
  read the same figures with the hand-off's own netlist (0.002 / 0.240 and
  2.031 / 0.083 ns). Release 1.6's hand-off went by hand only, and no other
  hand-off view was rewritten.
