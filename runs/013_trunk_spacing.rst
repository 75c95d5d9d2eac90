013: wider spacing in the clock trunk rule
==========================================

After runs 011 and 012 most of the narrowed wire lay beside a second wide wire of another trunk net, not at
a pin. In run 011 clknet_4_4__f__00456_ narrows for 24 um on TopMetal1 at x = 489.56 um, where
clk_core_free_band_a_west_padded9683 runs at x = 494.12 um, two TopMetal1 tracks (4.56 um) away. Two wires
of the rule need 3.28 + 1.64 = 4.92 um between centres, and the router made the room by narrowing one of
them. The rule had no spacing of its own. It now asks for 2.6 um on TopMetal1, so that a second wide wire
stands three tracks (6.84 um) away, and for 0.24 um on Metal5, the kit's spacing beside wires of 0.39 um and
wider.

We tried the values first on run 011's database, with the rule changed and the global and detailed routes
run again, and measured the share with the own clock layer check::

    rule spacing (TopMetal1, Metal5)   share    off the rule
    none (run 011)                     97.9%    1,491 um
    2.6, none                          98.9%      782 um
    3.4, none                          99.0%      746 um
    2.6, 0.24                          99.0%      693 um
    2.6, 0.5                           98.6%      993 um
    3.4, 0.24                          98.3%    1,223 um
    4.6, 0.24                          97.5%    1,847 um

Larger values crowd the trunk nets into detours and narrow more wire again. The flow takes 2.6 and 0.24, and
the whole flow from the clock tree on gives::

    FAIL clock_layers 99.0% of 73859 um of 240 trunk nets (0 unrouted) on Metal5 and TopMetal1 at twice
         the least width, against 100%
    on Metal5 and TopMetal1 at the rule's width: 73112.5 of 73859.1 um (99.0%)

=============================  ============  ============  ============
Figure                         Run 010       Run 011       Run 013
=============================  ============  ============  ============
upper clock wire at the rule   97.7%         97.9%         99.0%
off the rule                   1,586 um      1,493 um      747 um
setup WNS, 9_eco               +0.227        +0.762        +0.751
hold WNS, 9_eco slow / fast    +0.216/0.096  +0.254/0.068  +0.220/0.071
router violations              0             0             0
clk_core, own clock check      2.598, 0.337  2.461, 0.355  2.461, 0.374
clk_fe, own clock check        1.298, 0.197  1.541, 0.439  1.544, 0.433
=============================  ============  ============  ============

What is left, by layer, is 251 um on TopMetal1 and 222 um on Metal5 in 16 nets, 193 um on Metal4 in 90 nets
and 79 um on Metal1 to Metal3. Four nets hold 344 um of it (clknet_3_6__f__00459_,
clknet_2_0_0__00461_, clk_core_free_band_b_east and clk_core_tap_band_b_east), three of them in the band
beside u_acc. The Metal4 lies mostly on the short nets between the balancing buffers, where the router
joins two pins 8 to 20 um apart below the trunk layers, and the rest are steps of 0.4 um into the cells'
Metal1 pins. Each clock pin still leaves its pin for 4.6 um at the least width, which the router does at
every pin of a wide wire. None of these was mended, and 100% was not reached.

The own top layer check failed on two trunk nets to which the antenna repair had added a diode, since the
diode counted as a load that is not a buffer and made them leaf nets. The checks' clock walk now passes over
antenna diodes. The check passes on runs 011 and 013, and still fails on its damaged copy, as does the
clock layer check. clk_fe skew rose from 0.197 to 0.433 ns in run 011 and stays there, within the 0.6 ns
bound. Sign-off, equivalence and the fault targets of the other own checks were not run on this database.
