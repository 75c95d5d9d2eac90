017: a clock trunk drawn on planned corridors
============================================

Runs 011 to 013 left the trunk to the router and tuned the router's rule
settings, and the share of clock wire above the last buffer level that lies
on Metal5 and TopMetal1 at twice minimum width stopped at 99.0% (747 um off the
rule in run 013, 98.4% on the 3:2 die of run 016). In this run the trunk is
drawn by the flow itself before any signal is routed, and the router only
sees it as wiring to keep clear of. The run is on main's state after run 016
(3:2 die, aged setup at every corner, per-corner extraction, the control
change) and run 019, from synthesis on. After the merge of run 019 the clock
tree stage was run again and wrote the same database, so the later stages
stood.

How the trunk is drawn
----------------------

A new stage, 7_trunk (flow/pda/trunk.tcl), takes every net under the rule
clock_trunk after the clock tree stage. Each pin gets a stacked via from its
Metal1 pin up to Metal5 at a crossing of the Metal2 and Metal3 tracks, and a
Metal5 stub from there to a TopMetal1 track. A TopMetal1 rib runs from the
stub to the net's one Metal5 spine. Every shape is checked against the supply
straps and their via stacks, the SRAMs' Metal5 straps, pins and obstructions,
and the shapes of every other trunk net, at the rule's spacing (2.6 um on
TopMetal1, 0.24 um on Metal5). Spine rows are tried nearest the pins' median
first. Nets are planned longest first, and a net that finds no corridor takes
up the corridors of the two trunk nets that blocked it most, which are planned
again after it.

Two limits come from the process rather than from room. A load's Metal5 stub
is held to half of what the antenna rule allows on its gate (200 times the
gate area while Metal5 is etched), and no stub runs longer than 80 um. A
load only sits on the spine itself when the driver does too, so that no gate
carries the spine alone.

Where a pin's own Metal5 row is taken on both sides, as among buffers of
several gated trees that the tree builder placed side by side, the stub may
first step up or down by up to four rows on Metal5 at the rule's width. The
first trial without the step left four nets to the router, all blocked at
such a pin (clkbuf_2_1__f__00461_/A, clkbuf_2_2__f__00463_/A,
clkbuf_0__00460_/A and a padding buffer's input). With it one net is left.

The drawn wires are ROUTED, not FIXED. While the detailed router runs, in the
route stage and in the ECO, every drawn net is turned into special wiring
(flow/pda/trunk_hold.tcl), which the router keeps clear of and never moves or
narrows. Afterwards each shape goes back as ordinary wiring under the rule,
and the router's own check runs on the result. The router moves other nets'
wires, clock trunks among them, where its first pass leaves violations, and
marking them FIXED does not stop it, so the drawn wires are hidden from it
instead.

Balancing buffers no longer stand side by side. Each padding buffer goes
24 um further along a line from its tree's root towards the chain's driver,
so each hop between two of them is a trunk net with its own corridor. In
run 013 up to seven of them stood at one root, 8 to 20 um apart, and the
router joined them on Metal4.

Results
-------

Whole flow from synthesis: ``make eco LAYOUT_THREADS=6 SYNTH_THREADS=6``
(about 7 minutes; the trunk stage takes under a minute), then ``make check-clock-layers
check-clocks CHECK_LAYOUT=build/pda/9_eco.odb`` with the same settings::

    trunk nets drawn: 259 of 260, 1 left to the router
    FAIL clock_layers 100.0% of 86004 um of 260 trunk nets (0 unrouted) on
         Metal5 and TopMetal1 at twice the least width, against 100%
    clk_core_free_channel  clk_core  991.1  982.8  99.2%  TopMetal1 1.64 um
         wide 1.3 um, Metal5 0.20 um wide 0.8 um, Metal4 0.20 um wide 6.3 um

The check prints 100.0% after rounding, and fails because 8.3 um of the
86,004 um (99.990%) lie off the rule, all of it on the one net that the
router routed.

The remainder of run 013 by class, from its own clock layer check on its
final DEF against this run's on 9_eco:

=====================================  ====================  ==================
Class                                  Run 013               Run 017
=====================================  ====================  ==================
narrowed on TopMetal1 and Metal5       472.8 um, 16 nets     2.1 um, 1 net
Metal4 (balancing chains, pin access)  193.3 um, 90 nets     6.3 um, 1 net
steps into Metal1 to Metal3 pins       78.9 um, 122 nets     0
tapers at the clock pins               4.6 um each           0
all off the rule                       746.4 um of 73,859    8.3 um of 86,004
share                                  99.0%                 99.99%
=====================================  ====================  ==================

The tapers at the clock pins are counted inside the first class in run 013.
The nets of run 013 with the most wire off the rule, and the same nets here
(a net that the new tree does not have is marked absent):

======================================  ================  ================
Net                                     Run 013, off/all  Run 017, off/all
======================================  ================  ================
clknet_3_6__f__00459_                   100.9 / 258.2     0 / 212.8
clknet_2_0_0__00461_                    94.5 / 559.0      absent
clk_core_free_band_b_east               91.3 / 492.7      0 / 343.4
clk_core_tap_band_b_east                57.4 / 264.3      0 / 484.6
clknet_1_0_0__00460_                    20.1 / 971.0      0 / 414.5
clknet_2_2_0__00459_                    19.3 / 205.1      0 / 356.2
clknet_0__00463_                        18.9 / 411.6      0 / 483.4
clk_core_free_channel                   18.9 / 558.3      8.3 / 991.1
clknet_1_4__f_clk_fe_free               15.5 / 193.4      absent
clknet_0__00452_                        15.2 / 245.7      0 / 535.4
clknet_1_3__f_clk_fe_free               14.2 / 270.9      absent
clknet_3_3__f__00459_                   13.6 / 304.7      0 / 226.2
clknet_3_6__f__00458_                   12.2 / 270.1      0 / 267.2
_00460_ (clock gate to root buffer)     10.5 / 12.4       0 / 62.8
clknet_2_1__f__00452_                   7.6 / 331.2       0 / 237.9
clknet_1_0_0__00459_                    7.3 / 699.8       0 / 579.7
clknet_2_2__f__00462_                   6.7 / 735.1       0 / 680.8
clknet_2_0_0__00459_                    5.5 / 293.0       0 / 314.9
======================================  ================  ================

The tables were compiled from the two checks' per-net lines (run 013:
its final DEF; run 017: build/pda/9_eco.odb).

clk_core_free_channel is left to the router because no spine row within the
400 rows tried gives every pin a corridor. Its driver, the channel tap's
buffer at (1088.6, 375.9) um, stands under a VSS TopMetal1 strap, and three of
its five loads sit side by side 350 um north under the same strap, where the
TopMetal1 tracks towards the spine are taken by ribs of other nets. The router
routes it with the tapers and Metal4 steps at its pins. A spine row search
over the whole core was started on this run's tree and had not finished when
this record was written.

Clock tree and timing
---------------------

Own clock check (flow/check_clocks.tcl, extraction times 1.12) and the flow's
9_eco timing (setup at the slow corner, hold the worst of all corners):

=================================  ==============  ==============
Figure                             Run 016         Run 017
=================================  ==============  ==============
clk_core insertion, skew (ns)      2.518, 0.274    2.480, 0.522
clk_fe insertion, skew (ns)        1.468, 0.394    1.509, 0.230
setup WNS, func slow (flow)        +0.245          +0.494
setup WNS, shift slow (flow)       +1.433          +1.602
hold WNS, fast (flow)              +0.077          +0.087
hold buffers added by the ECO      712             1,098
global route, congested gcells    0               1 (13 of 12)
router violations                  0               0
setup, hold, sign-off (ns)         +0.565, +0.084  +0.744, +0.097
clock wire at the trunk rule       98.4%, 265      99.99%, 260
=================================  ==============  ==============

The own check does not measure transitions. Read with the same extraction at
the slow corner, the worst clock transition is 0.138 ns at a clk_core register
(u_refit.staged[1][29]) and 0.115 ns at a clk_fe register, and 0.237 ns at any
pin of a clock net (clkbuf_2_4__f__00461_/A), against 0.5 ns.
clk_core skew nearly doubled, to 0.522 ns against the 0.6 ns bound. The
balance is set at the tree stage on placement estimates, and the drawn
corridors are longer than those estimates where a rib detours round straps
and other ribs. The balance was not repeated on the drawn wires, and the ECO
needed 386 more hold buffers than in run 016. This is the weak point of the
run: a balancing pass after 7_trunk, timed on the drawn wiring, is the next
step.

The drawn wires reach the parasitics. In the flow's 9_eco SPEF (typical)
clk_core_root, 1,592 um of trunk, carries 0.141 pF and 13 resistors, and
clk_core_centre, 2,107 um, 0.219 pF and 41 resistors. Sign-off's own
extraction has clk_core_root with the same 13 resistors.

After ``make final``, ``signoff run signoff/pda.toml --only
slack,electrical,routing --out build/signoff-trunk -j 6`` passed all three
checks (19, 39 and 6 items, 3.1 minutes) and gave setup slack +0.744 ns and
hold slack +0.097 ns. Its routing check notes that nets with a non-default
rule were held to the LEF's spacing, not to the rule's. ``make trunk-check``
passes on the final DEF (85,995.6 of 86,003.9 um at the rule's width), where
it failed on 62 items in run 016; its damaged copy was not run.

Finding R-3: clk_fe skew
------------------------

clk_fe skew rose from 0.197 to 0.433 ns in run 011 and stayed near 0.4 ns. We
listed the arrivals of every clk_fe sink on this run's first routed database,
grouped by leaf net. Every leaf arrived between 1.27 and 1.39 ns except those
below one branch, clknet_3_2__f_clk_fe_free, whose leaves and SRAM pins came
at 1.63 to 1.67 ns::

    u_hist_0_0.u_mem/A_CLK  1.627  u_hist_0_0_u_mem_A_CLK_leaf_buffer
                                   clknet_3_2__f_clk_fe_free_split8899  1.410
                                   clkbuf_3_2__f_clk_fe_free            1.170
    u_ingest.word_count[4]  1.669  clkbuf_leaf_15_clk_fe_free
                                   clknet_3_2__f_clk_fe_free_split8899  1.410
    u_ingest.drop_count[4]  1.274  clkbuf_leaf_37_clk_fe_free
                                   clkbuf_3_5__f_clk_fe_free            1.101

The copies that drive three of the four history SRAMs' port-A pins were all
hung on the input net of the leaf nearest to them, and took that net over the
fanout limit of 8. The fanout split that followed put a buffer more into the
whole branch, so the ingest registers beside the history column became the
latest sinks. Run 019 (where the clk_fe skew came from) found the same cause
in parallel and landed the fix, which passes over a leaf whose input net
already drives eight loads. This branch had made the same change and takes
run 019's version in the merge. On this run's tree the four port-A copies
hang on four different leaves, and clk_fe skew is 0.195 ns at the tree stage
and 0.230 ns on the routed database.

Not run
-------

The whole sign-off was not run on this layout, so its DRC, LVS, antenna,
clock and parasitics checks have not seen the drawn trunk. Nor were the other
own checks, the checks' fault targets, equivalence or CI run. No ECO
width-restore stage was used.
