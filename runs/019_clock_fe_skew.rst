019: where the clk_fe skew came from
====================================

The clk_fe skew rose from 0.197 to 0.433 ns in run 011 and was still 0.394 ns
after run 016. We listed the arrival of every clk_fe sink on the routed layout
of run 016's flow with the front-end reset change (flow's extraction, slow
corner, capacitance times 1.12, as ``make check-clocks`` times it) and grouped
the sinks by the leaf net that drives them. Nothing of that listing script is
kept; its findings are below.

The early sinks are the ingest's coefficient registers east of the channel
(``u_ingest.pass_a2``, ``pass_a3``, leaf 37, 1.272 ns) and the descriptor
registers behind their clock gates (1.28 ns). The late ones are the ingest's
input registers next to the history column (``u_ingest.config_valid``,
``word_count``, ``u_buffer``, leaves 13 and 15, 1.652 ns) and three of the four
history SRAMs' port-A pins (1.610 ns). The fourth port-A pin, fed from
another branch, came at 1.325 ns. Their launch paths differ in one buffer::

    late   clk_fe_free_buffer  clkbuf_1_1_0  clkbuf_3_2__f  clknet_3_2__f_clk_fe_free_split8899  clkbuf_leaf_15  1.65
    early  clk_fe_free_buffer  clkbuf_1_2_0  clkbuf_3_5__f                                        clkbuf_leaf_37  1.27

The clock script gives each SRAM clock pin a copy of the nearest leaf buffer,
fed from that leaf's input net. Three port-A copies all went onto the net
``clknet_3_2__f_clk_fe_free``, which then had more loads than Liberty's fanout
limit of 8. The fanout repair that follows split that net, so the whole branch
(five leaves and three SRAM pins) got one level more than the rest of the
tree. The same happened to one clk_core net in band B.

The fix (commit de94ad5) passes over a leaf whose input net already drives
eight loads and takes the nearest one with room. The flow from the clock tree
on was run again on the same placement in a scratch build at 2 threads
(3.8 minutes):

=====================================  ==============  ==============
Figure (``make check-clocks``)         Before          After
=====================================  ==============  ==============
nets split for fanout after the tree   2               0
clk_fe insertion, skew                 1.652, 0.380    1.484, 0.205
clk_core insertion, skew               not measured    2.376, 0.377
flow setup func slow, hold func fast   +0.692, +0.082  +0.693, +0.097
=====================================  ==============  ==============

The clk_fe spread that remains (1.279 to 1.484 ns) is between the ingest's
registers in the channel and those beside the history column; the SRAM pins
now lie inside it. The clk_core skew is the tree builder's balance of the
gated trees and was not changed here. The final figures of this flow are in
the closure run that follows.
