016: 3:2 die, the grade at every setup corner, per-corner parasitics
=====================================================================

Three things were wrong with the layout of run 015. The block's outline is
the die, and the die was 1,912.8 x 1,281.42 um (1.493:1) because only the core
had been made 3:2. The SDC put the 6% end-of-life derate on late cell delays
at the slow corner alone, so setup at the typical and fast corners was timed
unaged. And the flow timed every corner on one nominal extraction by the
router, while sign-off extracts once with the kit's nominal rules and scales
the capacitance by 1.12 at the slow corner and 0.88 at the fast one.

The die is now 1,916.64 x 1,277.64 um (3,993 sites by 338 rows), 0.18 um wider
than 3:2 and the only row count inside the die-area goal, and the core is the
die less the margins of run 015. The specification's floorplan section
derives it. Late cell delays take 1.113 at every corner in both modes, and
early delays stay at 0.95. Each routed stage is extracted from its DEF by
OpenROAD's extractor, the one that sign-off runs, and written at the three
corners. The stage timing and the ECO read those files, the ECO with
read_spef -corner for each scene.

The whole flow was run from synthesis with ``make final LAYOUT_THREADS=6``
(3.1 minutes) and ``make cts route-global route eco`` for the stage timing
(13 s). Synthesis gave the frozen netlist again, byte for byte. The [power]
table was written again by ``make power-sources`` and came out unchanged: the
wider core holds the same 25 straps of each net, and the chip's straps cross
them at the same 325 VDD and 300 VSS points.

Parasitics
----------

On the previous routed layout the router's own extraction, with the same
rules and the technology LEF's via resistance, read 5.8% more wire
capacitance than sign-off's (256.3 against 242.3 pF at nominal), with twice
the coupling::

    ground    147.3 pF (router)   184.7 pF (sign-off)
    coupling  109.0 pF (router)    57.6 pF (sign-off)

Timed by the router on each set, slow-corner setup differed by 0.07 ns in func
and 0.27 ns in shift, so OpenROAD's extractor stands in for that step (the tool
notes, "Tools of the pda flow", give the reason). On the new layout the flow's three files equal sign-off's in total
wire capacitance (277.611, 247.867 and 218.123 pF).

Correlation
-----------

Setup and hold slack in ns on the final layout of this run, from the flow's
9_eco timing reports and from ``signoff run signoff/pda.toml --only
slack,electrical,sdc,corners,parasitics --out build/signoff-slack -j 6``
(1.4 minutes, all five checks PASS). The third pair is the flow's timer on
the flow's own SPEF files, but with the Liberty views that sign-off reads.

===========  ===============  ===============  ===============
Mode/corner  Flow             Sign-off         Flow, sign-off's
                                               Liberty
===========  ===============  ===============  ===============
func slow    0.245 / 0.260    0.565 / 0.275    0.545 / 0.275
func typ     2.264 / 0.163    2.357 / 0.177    2.357 / 0.177
func fast    2.942 / 0.077    3.016 / 0.084    3.015 / 0.084
shift slow   1.433 / 0.260    1.484 / 0.275    1.484 / 0.275
shift typ    3.699 / 0.163    3.731 / 0.177    3.731 / 0.177
shift fast   4.945 / 0.077    4.976 / 0.084    4.977 / 0.084
===========  ===============  ===============  ===============

With the same parasitics and the same Liberty the flow and sign-off agree
within 20 ps everywhere. The rest of the gap is the Liberty revision. The
flow times with the kit's views (libs.ref, revision 0.1.4), and sign-off with
the open flow's platform copies (revision 0.1.3), whose pin capacitances are
single values where 0.1.4 gives ranges and whose tables differ in some 1,800
lines. On the worst func path (u_accum.im_low_low[1] to u_accum.power[23]) the
data path takes 6.49 ns in the flow and 6.19 ns at sign-off, each cell 4 to 6%
slower on 7 to 8% more load. The flow was not moved to the platform's
views, since synthesis reads the same views and the netlist is frozen.

Before this run the same comparison, on the layout of run 015 with the old
SDC, read::

    func slow   flow 0.751 / 0.220   sign-off 0.768 / 0.277
    func fast   flow 3.075 / 0.071   sign-off 3.194 / 0.083
    shift slow  flow 2.019 / 0.220   sign-off 2.059 / 0.277
    shift fast  flow 5.335 / 0.071   sign-off 5.388 / 0.083

(the flow did not time the typical corner; sign-off read 2.578 / 0.172 there).
The close slow-corner setup was a cancellation: the router's extra
capacitance and low via values, and the missing 12%, against the slower
Liberty. On the same new layout the aged typical and fast corners cost
0.153 ns (typical, 2.510 to 2.357) and 0.099 ns (fast, 3.115 to 3.015) of func
setup slack, timed with sign-off's views.

Layout
------

=================================  ======================  ======================
Figure                             Run 015                 Run 016
=================================  ======================  ======================
die (um)                           1,912.8 x 1,281.42      1,916.64 x 1,277.64
die area (um^2)                    2,451,100               2,448,776
core (um)                          1,892.64 x 1,258.74     1,896.48 x 1,254.96
utilization, floorplan record      52.1%                   52.2%
utilization, own check             53.1%                   53.2%
strip, channel (um)                77.76, 409.22           78.24, 412.58
cell area (um^2), placed cells     663,018, 41,249         675,897, 42,656
wire length (um)                   1,759,370               1,789,511
static IR drop, VDD / VSS          0.05%                   0.049% / 0.040%
router violations                  0                       0
setup, sign-off func slow          +0.768                  +0.565
hold, sign-off fast                +0.083                  +0.084
clk_core insertion, skew (own)     2.461, 0.374            2.518, 0.274
clk_fe insertion, skew (own)       1.544, 0.433            1.468, 0.394
clock wire at the trunk rule       99.0% of 240 nets       98.4% of 265 nets
=================================  ======================  ======================

The placement, routing and IR figures are from ``signoff run
signoff/pda.toml --only placement,routing,ir --out build/signoff-layout -j 6``
(3.9 minutes, all three PASS). The sign-off setup slack fell from 0.768 to
0.565 ns, now on a carry chain in the accumulator whose one long net (131 fF
of wire from _40290_) lies across band B, and the ECO had no failing
endpoint to repair. The ECO added 712 hold buffers (run 015: 501).

Checks
------

``make floorplan-check`` passes, and fails on the placed database of run 015
("FAIL: die outline 3:2 within one site and one row"); ``make
floorplan-check-fault`` still fails on the turned SRAM (9 items). The own
checks (``signoff/own_checks.sh LAYOUT_THREADS=6``) pass but for the listed
clock-layer share, which fell from 99.0% to 98.4%, with 25 more nets above the
last buffer level after the new placement; the row in signoff/pending still
gives run 015's figures. ``make trunk-check`` fails as before (62 failing items, 95 in
run 015). Every own check and the trunk check fail on their damaged copies.

Not run: the whole sign-off (and with it the clocks, power, DRC, LVS,
antenna, equivalence and gate-level checks and the record), ``make
equivalence``, ``make early`` and CI. The goal check was not run; the die
area that sign-off measured lies inside its bounds.
