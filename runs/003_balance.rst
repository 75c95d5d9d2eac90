003: balancing buffers that overshoot
=====================================

Run 003 added buf_2 cells after each tree root's driver, one per round, against the latest tree of the
round. The last buffer of a chain then drove the whole top of its tree (17 loads in band B west, a slew of
0.61 ns against the 0.5 ns clock limit), its delay jumped by up to 0.5 ns, and the latest tree moved later
in each round. Insertion grew to 2.80 ns against 2.7.

The balance now aims at the latest tree as it stands before any buffer, takes a buffer out again when it
would carry its tree more than 0.05 ns past that, and puts the buffers (buf_4) ahead of the root buffer or
the clock gate, so that the tree's own root still drives it.

=====================  ==========  ==========
Figure (in-stage)      Run 003     Run 004
=====================  ==========  ==========
clk_core insertion     2.796 ns    2.645 ns
clk_core skew          0.184 ns    0.165 ns
worst clock slew       0.61 ns     0.29 ns
=====================  ==========  ==========
