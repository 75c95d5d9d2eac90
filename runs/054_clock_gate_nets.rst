054: the clock nets into the clock gates on the trunk's rule, releases 1.6 and 1.7 laid out again
===============================================================================================

The grade's clock-layer rule covers the clock tree above the last buffer
level. The clock stage gave the trunk's rule only to nets whose loads were
all buffers, and the own clock-layer check measured the same set, so the
nets into the ten unit clock gates and the tap nets (which drive the gates
beside the free registers' root buffer) were routed as signals and never
measured. Both now count a net as above the last buffer level when any of
its loads is a buffer, an inverter, a delay cell or a clock gate's clock
input. Releases 1.6 and 1.7 were laid out again (``make pda_eco2-final`` and
``make pda_150_spare-final`` in one build folder, two layouts side by side,
the stages from the clock tree on run again for each attempt). Release 1.6
is no longer a metal fix: its base, release 1.5, misses the rule the same
way, so release 1.6 gets a layout of its own on release 1.2's floorplan from
its own sources at 133 MHz, with release 1.5's spare cells, as release 1.7
has at 150 MHz.

Checks on a damaged copy
------------------------

``make check-clock-layers-fault`` now also routes one net into a clock gate
at minimum width on Metal2 and Metal3 (flow/misroute_gate_net.tcl). On
attempt 1's layout of release 1.7 the check failed on it, with that net
(_00458__padded32976) at 0.0% (26.7 um on Metal2, 0.5 um on Metal3), and on
the Metal3 detour of the older damaged copy as before.

Attempt 1: the mended rule
--------------------------

The first trunk stage with the mended rule found no via stack on the clock
input of any of the 13 clock gates it had to reach: the pin is 0.44 um high,
and with the first via's enclosure it leaves a window of 0.15 um for a
Metal3 track, which the gates' rows missed. It left 15 nets to the router, 13 of them for that reason, and was
stopped. Such a pin now takes its stack on a Metal2 track at the height of
its middle, between two Metal3 tracks (flow/pda/trunk.tcl, access points).
With that, every net into a gate and every tap net was drawn.

============================  ==============================  ==============================
Figure (flow)                 Release 1.6                     Release 1.7
============================  ==============================  ==============================
nets above the last level     323                             289
drawn by the trunk stage      318; 5 left to the router       288; 1 left to the router
clock layers (own check)      99.93%, 64.3 um off the rule    99.97%, 22.8 um off the rule
setup / hold after the ECO    +0.404 / +0.074 ns              +0.005 / +0.077 ns
============================  ==============================  ==============================

The router put the nets that the trunk stage left on TopMetal1 at 1.64 um
(half the rule's width) and reached their pins through Metal4, as in run
044. The nets left over were not the new ones but nets of the gated trees'
lower levels (the trees of _00459_ to _00463_, and clk_core_free_channel),
each failing where one of its pins found no rib in any of the 400 spine rows
tried; the new nets take TopMetal1 ribs in the same areas.

Attempt 2: planning again until no net is left
----------------------------------------------

The single plan after balancing (``FLOW_TRUNK_REPLAN``) became up to four,
each with the nets that the last one left put ahead of all others, the plan
that left the fewest being drawn last. Release 1.7's four plans left 1, 1, 4
and 1 nets; its layout kept one net off the rule (clk_core_tap_channel,
14.7 um: 99.98%) and missed setup by 0.019 ns at the slow corner after the
ECO. Release 1.6's left 5, 7, 7 and 7, and its run was stopped after the
trunk stage. Each plan moved the failure to another net in the same areas.
Not enough on its own; the loop stays, since it draws the best of its plans.

Cause
-----

A copy of the planner, run outside the flow on attempt 2's final cells of
each release (not committed), reported which shapes stopped every rib tried
for each failed net. Every one was on TopMetal1: the supply straps (VDD and
VSS, 4 um wide, one every 37.8 um) and the ribs of other trunk nets. Letting
stubs step up to 8 or 12 Metal5 rows instead of 4 left 3 nets on release
1.7's cells against 1. The rule's TopMetal1 spacing (2.6 um) keeps two ribs
three tracks apart, but the planner also held it against the straps, where
the kit asks 1.64 um. With the kit's spacing against the straps, the copy
planned all 289 nets of release 1.7's cells, and left 4 of release 1.6's 323
(2 without the change), so the gain there depends on the cells.

Attempt 3: the kit's spacing against the supply straps
------------------------------------------------------

A rib now keeps the kit's TopMetal1 spacing (1.64 um) from a supply strap,
and the rule's 2.6 um from other ribs; the planning-again loop of attempt 2
stays. Scripts of commit eb5f99f; the layouts are those of commit 781052c,
whose digests they are.

============================  ==============================  ==============================
Figure (flow)                 Release 1.6                     Release 1.7
============================  ==============================  ==============================
nets above the last level     324                             279
drawn by the trunk stage      321; 3 left to the router       278; 1 left to the router
plans after balancing         left 3, 6, 6, 6; the first      left 1, 1, 2, 2; the first
                              drawn again                     drawn again
clock layers (own check)      99.96%, 39.5 um off the rule    99.99%, 10.9 um off the rule
setup / hold after the ECO    +0.277 / +0.076 ns              +0.003 / +0.085 ns
final DEF digest              6b98c73e2d12                    346b6f518237
============================  ==============================  ==============================

The nets left to the router are clknet_1_0_0__00460_, clknet_3_0__f__00462_
and clknet_2_1__f__00461_ (release 1.6) and clknet_0__00459_ (release 1.7),
each with 1 to 6 um on TopMetal1 at 1.64 um and 9 to 11 um on Metal4 at
0.20 um. This is the best figure of the three attempts for both releases.
The layout picture of release 1.7 (doc/img/pda_150_spare.png) shows the
central channel between the SRAM columns, where the gated trees of the
datapath units stand, crossed by TopMetal1 ribs on nearly every free track
between the supply straps.

Result
------

Three attempts leave the clock-layer share under 100% in both releases, so
the miss stands in signoff/pending (clock_layers) with these figures and
its cause, TopMetal1 capacity in the central channel, and neither release is
signed off on the grade's clock-layer rule. Not tried: spreading the gated
trees' buffers or clustering the fanout splits by place, which would
shorten the ribs, and a third trunk layer, which the grade does not allow.
The sign-offs of these layouts are run 055.
