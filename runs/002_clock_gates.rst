002: clock tree with the gates on the tap trees
===============================================

The first tree put the trunk in as planned (root by the pin, one buffer per tap at the centre of the
central channel, five taps) and let the tree builder work on the tap nets and on the 13 gated nets. Every
tree was even on its own, but the clock gates sat at the leaves of the tap trees, and their own trees are
deep (the CORDIC gate drives 1,104 flops, seven levels).

::

    clock      sinks     latest   earliest       skew
    clk_core    5360      3.003      1.495      1.507
    clk_fe       509      2.293      1.200      1.093

Hold repair then needed 2,584 buffers (2.6% area) against a worst hold slack of -1.136 ns, most of it skew.

Fix for run 003: each tap drives the clock gates of its region directly, and one root buffer for the free
registers of the region, so the free trees can be delayed without delaying the gated ones. Buffers are then
added ahead of each tree's root until the middle of its arrivals is within 0.05 ns of the latest tree of
its clock.

=========================  ==========  ==========
Figure                     Run 002     Run 003
=========================  ==========  ==========
clk_core skew              1.507 ns    0.184 ns
clk_fe skew                1.093 ns    0.170 ns
hold buffers               2,584       1,828
=========================  ==========  ==========

The figures are from the stage's own session, which later proved to read the arrivals about 0.5 ns early
(see 005).
