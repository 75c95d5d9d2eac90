039: release 1.5, the first layout with spare cells
=================================================

Run 039 is the first build of ``pda_spare``: release 1.3's patched sources,
synthesized again (31,650 cells, as release 1.3's own synthesis), on release
1.2's floorplan pins, with the spare stage between global placement and scan
stitching (plan, section "Spare cells and metal-only changes"). It was built
in build/pda_spare by ``make pda_spare-final`` at commit fa98e15's scripts.

The spare stage put 53 clusters on the planned grids and gave 41 of them
delay cells::

    region west_strip      78.2 x  1255.0 um: 1 x 5 clusters, pitch  78.2 x 251.0 um, farthest point 164.6 um
    region band_a_west    702.8 x   353.5 um: 4 x 2 clusters, pitch 175.7 x 176.8 um, farthest point 176.2 um
    region channel        412.6 x  1255.0 um: 2 x 7 clusters, pitch 206.3 x 179.3 um, farthest point 192.8 um
    region band_b_east    702.8 x   490.5 um: 5 x 2 clusters, pitch 140.6 x 245.3 um, farthest point 192.9 um
    spares: 53 clusters, 1089 cells, 15764 um^2, 2.70% of standard-cell area
    spare flops by clock: clk_core 96, clk_fe 10

Stitching made 7 chains of 688 or 689 flops on clk_core and one of 515 on
clk_fe. At placement, equivalence of the stitched netlist with the RTL held
(spare flops unmatched, scan_en held low), the floorplan check passed, and
the early sign-off passed its four groups (lock, constrained, sdc,
exceptions). The spare check with ``--placed`` passed, its clock leaf rule
left unchecked as the option says.

The clock stage gave each tap region's spare flops a root of their own
(clk_core_spare_band_a_west and so on, clk_fe_spare), and balancing padded
those shallow trees with 4 to 8 buffers each. The drawn trunk grew from 226
nets in release 1.2 to 297, all of them drawn, and no closure work was
needed beyond the flow's repair:

=============================  ===============  =================
Stage, func                    Setup, slow      Hold, fast
=============================  ===============  =================
release 1.2, 9_eco             +0.619 ns        +0.073 ns
pda_spare, 8_route_global      +0.681 ns        +0.056 ns
pda_spare, 9_eco               +0.635 ns        +0.077 ns
pda_spare, sign-off            +0.640 ns        +0.077 ns
=============================  ===============  =================

The router left no violation. Sign-off timed the cells on the kit's Liberty
(run 038). Its worst setup path is u_product.pair_x1[24] to
u_product.re_low[19]. The recovery checks of the reset on four spare flops
of band A east come next at +3.47 ns. Release 1.3 reads +0.619 ns on the
same views. The first sign-off run passed every group but ``record``, which
needs a row of runs/signoff.csv::

    PASS  frozen       4 of 4 items passed
    PASS  slack        39 of 39 items passed
    PASS  electrical   19 of 19 items passed
    ...
    SIGNOFF FAIL pda_spare (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults
    figures: ... cell_area_um2=6.5983e+05 ... power_mw=34.365 period_ns=7.518 setup_slack_ns=0.63968 hold_slack_ns=0.076814

The second, with ``--record``, wrote that row.

Own checks, with the spare check, on the final database::

    PASS  clock_insertion_core  2.383 ns against 2.7 ns
    PASS  clock_skew_core  0.282 ns against 0.6 ns
    PASS  clock_insertion_fe  1.544 ns against 2.7 ns
    PASS  clock_skew_fe  0.141 ns against 0.6 ns
    PASS  clock_layers  100.00% of 85324 um of 297 trunk nets (0 unrouted, 0.0 um off the rule) ...
    PASS  utilization  53.1% without the layout's 33118 um2 of buffers, 54.5% with them, reported on the frozen outline
    PASS  scan_shift  all 8 chains intact, their flops: 688 on clk_core, ... 515 on clk_fe
    PASS  spares  SPARES PASS pda: 53 clusters, 1089 spares (2.78% of cells, 2.39% of cell area), every kind as planned, largest distance 193.4 um

The largest distance from a standard cell to a cluster, by region, is 134.9
um in the west strip, 173.9 in band A west, 174.5 in band B west, 192.6 in
the central channel, 175.0 in band A east and 193.4 in band B east with the
southeast slot. The spare check failed on its three damaged copies, each on
the rule that the damage breaks (``make pda_spare-check-spares-fault``),
and ``make release-digests-fault`` failed each release's changed copy. The
final DEF's digest is 09cb6f32e49e, and releases 1.2, 1.3 and 1.4 rebuilt
with the changed shared scripts to their digests.

Costs of the spares against release 1.3: 39,153 standard cells against
37,882, cell area 659,834 um^2 against 643,863, of which the spares are
15,764 um^2. Power on the workload at the typical corner rose from 32.5 to
34.4 mW, mostly in the clock network, whose 106 spare flops, their leaves
and padding buffers toggle every cycle.

Two makes were at first run side by side on build/pda_spare, one of them
with another thread count for the layout, and both rebuilt the detailed
placement. Both were stopped, the placed and later databases removed, and
the flow run again from the placement with the default count. The figures
above are from that run.
