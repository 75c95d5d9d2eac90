051: release 1.6's power by group, by unit and for the spares
=============================================================

Run 051 breaks release 1.6's signed-off power down before any work on release
1.8 (specification, section "Release 1.8: power recovery of the 133 MHz
block"). No layout was built and no source changed. The input is release
1.6's sign-off in the release build of run 048 (commit 5349f52, final DEF
ecbf4ab5f48b, the layout of run 042, sign-off 1.6d), whose figure is
34.364 mW as in run 042. Its power settings are ``pda_eco2``'s defaults:
the typical corner on the kit's cell Liberty and the SRAM's Liberty, the
``func`` mode, and the whole workload run (``+test=workload``, seed 588, 72
bins, 737.09 us). Every pin has an activity from that run, and sign-off's
list of unannotated pins is empty.

Method
------

Sign-off's power folder holds each instance's internal, switching and
leakage power (power/instances.tsv) and the instances it counts as
sequential and as clock (power/clocks.log). ``flow/power_breakdown.py`` adds
the instances up by sign-off's four groups first and stops unless they give
its figures to 1e-6 mW::

    sign-off's groups (mW): clock 6.842, sequential 12.101, combinational 4.069, macro 11.352
    registers' clock pins moved to the clock network: 9.054 mW
    sum 34.3642 mW, sign-off's power_mw 34.3642 mW, difference +7.1e-15 mW

Sign-off's clock group holds the tree's buffers and inverters and the 13
clock gates, and its sequential group each flip-flop whole, clock pin
included. To move the clock pins into the clock network,
``flow/power_clock_pins.tcl`` opens a timer session on the inputs of
sign-off's power.tcl (its Liberty list, database, typical SPEF, port loads
and activity). It gives every register the power of sign-off's table, to
1e-12 W. It then scales the densities of every register's CLK and RESET_B pins by
1e-3 and computes again. The timer weighs a flop's output arcs by the
densities of their related pins, which are CLK and RESET_B, so the weights
stay as they were, and RESET_B has no power group of its own in the kit's
Liberty. What a register loses, divided by 0.999, is its clock pin's
internal power. The timer's own listing of each pin's internal power, read
at three digits, gives the CLK pins 9.05 mW as well.

Units go by instance name (``u_cordic.``, ``spare_``). A clock cell belongs
to the unit whose sinks its cone reaches, to the spares if it reaches only
spare clock pins, and to the shared tree otherwise. The 25,062 synthesized
cells without a unit in their name, and the repair and hold buffers, take
the unit of their loads, the nearest first, and failing that of their
drivers. Only fill cells are left over, at 0 mW.

Results
-------

==================================================  ==========  =======
Group                                               mW          Share
==================================================  ==========  =======
clock network                                       15.896      46.3%
  tree buffers, inverters and clock gates           6.842
  registers' clock pins                             9.054
registers, the rest of the flip-flops' power        3.047       8.9%
combinational                                       4.069       11.8%
SRAMs                                               11.352      33.0%
total                                               34.364      100%
==================================================  ==========  =======

=============================  =======  =========  =============  ======  ======
Unit (mW)                      Clock    Registers  Combinational  SRAMs   Total
=============================  =======  =========  =============  ======  ======
u_ingest                       1.343    0.169      0.215                  1.727
u_control                      0.654    0.001      0.001                  0.655
u_product                      1.922    0.499      1.012                  3.433
u_cordic                       0.896    0.458      0.191                  1.546
u_fft                          2.581    1.402      1.952                  5.936
u_accum                        0.578    0.168      0.104                  0.850
u_peak                         0.159    0.025      0.013                  0.198
u_refit                        0.246    0.009      0.013                  0.268
u_output                       1.834    0.001      0.001                  1.835
u_core_reset, u_fe_reset       0.020                                      0.020
u_hist_0_0 to u_hist_1_1       1.018    0.075      0.281          0.649   2.023
u_fft_0                        0.225    0.116      0.136          5.218   5.694
u_fft_1                        0.166    0.109      0.125          5.217   5.618
u_acc                          0.199    0.011      0.022          0.267   0.500
shared clock tree              2.336                                      2.336
spares                         1.717    0.004      0.004                  1.724
all                            15.896   3.047      4.069          11.352  34.364
=============================  =======  =========  =============  ======  ======

The spares' row is made of these cells:

=====================================================  =====  ======
Cells                                                  Count  mW
=====================================================  =====  ======
spare flip-flops (their clock pins 0.593 mW)           106    0.597
clk_core spare roots on the taps, with their splits    7      0.253
their padding buffers                                  30     0.216
clk_fe spare root and its padding buffers              6      0.045
tree buffers below the roots                           5      0.137
leaf buffers                                           17     0.473
logic, delay and tie spares, and 76 buffers that       1,059  0.004
only spare pins load
all                                                    1,230  1.724
=====================================================  =====  ======

A spare flip-flop with its share of leaves, roots and padding costs
1.724 / 106 = 16.3 uW. Its own clock pin takes 5.6 uW and its leaf's share
4.9 uW.

The units' own gates let this share of the cycles through (GCLK density over
CLK density):

========================================  ==========  ======  ======================
Gate                                      Registers   Open    Clock behind it (mW)
========================================  ==========  ======  ======================
u_fft.u_clock_gate                        386         94.3%   2.355
u_product.u_clock_gate                    595         20.5%   0.849
u_cordic.u_clock_gate                     687         19.8%   0.890
u_accum.u_gate                            274         19.4%   0.407
u_product.u_accumulator_gate              448         18.9%   0.648
u_refit.u_gate                            388         1.4%    0.043
u_peak.u_gate                             301         0.6%    0.015
u_refit.g_start_value[0] to [3]           4 x 224     0.0%    0.010
u_ingest.u_desc0_gate and u_desc1_gate    2 x 115     0.0%    0.004
========================================  ==========  ======  ======================

The other 1,129 registers clock on every edge, among them u_output's 261,
u_control's 107, u_ingest's 273 on clk_fe, the SRAM wrappers' 208 read
registers and the 106 spares.

Register banks
--------------

``flow/power_banks.py`` elaborates release 1.6's patched RTL flat, turns each
register's hold multiplexer into an enable with synchronous clears kept in
the data path, and groups the registers by clock and enable. Banks of 16 or
more bits in one unit are the candidates. ``spare/power_duty.sv`` binds a
counter into each candidate's unit, with the bank's full enable written from
the RTL, and counts the cycles in which the unit's gate is open (every cycle
where the bank has none) and those of them in which the enable is low. It
ran with the locked bench on the same workload as sign-off's activity (seed
588, 72 bins, the same FIGURE lines and end time). Its open counts match
the netlist's activity (u_product's gate 20,112 of 98,044 cycles, and GCLK
at 20.5%). The gain is the bank's clock (its pins and its leaves' share,
from build/power/pda_eco2/registers.tsv) times its low share, less the new
gate. A gate costs 8 uW on clk_core and 5 uW on clk_fe, as a nearly closed
unit gate with its leaf share does today, and behind a unit's gate only in
the cycles in which that gate is open.

=================================  =====  ============  ==========  =========  =======
Bank                               Bits   Open cycles   Enable low  Clock mW   Gain mW
=================================  =====  ============  ==========  =========  =======
u_output m_axis_tdata,             224    98,044        99.90%      1.676      1.666
pending[1] to [6]
u_output pending[7]                32     98,044        99.99%      0.234      0.226
u_control out_header               32     98,044        99.99%      0.225      0.217
u_ingest pass_a2, pass_a3,         3 x    73,712        99.99%      3 x 0.175  0.509
pass_a4                            32
u_ingest slot 0                    34     73,712        74.98%      0.149      0.107
u_ingest slot 1                    34     73,712        69.56%      0.149      0.099
u_ingest bin_index, drop_count     17     73,712        99.89%      0.093      0.088
u_product first_0, first_1         64     20,112        84.73%      0.077      0.064
u_product second_1, upper_tag      48     20,112        84.73%      0.057      0.046
u_product active_d3                56     18,528        66.32%      0.075      0.049
u_accum best_sum                   32     19,008        98.56%      0.041      0.038
all, 13 gates                                                                  3.108
=================================  =====  ============  ==========  =========  =======

u_ingest's history write registers (40 bits on write_word) have their
enable low in 36,848 of 73,712 cycles, 49.99%, just under half, and are
left out. The banks of u_refit and u_peak sit behind gates that are open in
1.4% and 0.6% of the cycles, and all their clocks together take 0.03 mW, so
they were not measured. The FFT's registers load in every open cycle and
have no enable, and neither have the SRAM wrappers' read registers, which
take 1.47 mW of clock.

Commands
--------

::

    make -f Makefile -f spare/power.mk power-breakdown POWER_SIGNOFF=<run 048's build>/signoff/pda_eco2   # 46 s
    make -f Makefile -f spare/power.mk power-banks                                                       # 2 s
    make -f Makefile -f spare/power.mk power-duty                                                        # 3 s

Once the Makefile includes spare/power.mk, the targets are ``make
power-breakdown``, ``make power-banks`` and ``make power-duty``. The outputs
are in build/power/pda_eco2: breakdown.txt, summary.json,
instances.tsv (each instance's unit and its power in each group),
registers.tsv, gates.tsv, banks/ and duty/.

Not checked
-----------

The split is the timer's own model, the one that gave sign-off's figure,
and not a second measurement. Each CLK pin's power is what the kit's
Liberty gives that pin, conditional and unconditional groups added as the
timer adds them. The SRAMs stay whole, their clock pins included. Logic
between units goes to the unit that loads it, which is a convention, and
another would move power between neighbouring units but not between
groups. The gains are estimates on release 1.6's tree and activity. The
leaves behind a new gate, a changed tree and a new activity run are not in
them (design review, P-6). The bank enables of the counter are written by
hand from the RTL and were not proved equal to the registers' enables. The
counts ran on the RTL, not on the netlist. Release 1.3 was not measured
again on the kit's Liberty.
