012: trunk nets routed first
============================

With the pins clear of each other in run 011 the tapers remained, so we asked whether the wide wires lose
their width to signal wires routed before them. The router's own options have no setting for tapers, and
the one that bears on it is -first_nets, which routes the listed nets first and lets them give way last.
The detailed route of run 011's global routes was repeated with every net under the rule in that list, in a
trial outside the flow.

The result is the same to the micron on the clock pins and the root net, and the total hardly moves::

    run 011:      FAIL clock_layers 97.9% of 71569 um of 238 trunk nets
    first nets:   FAIL clock_layers 97.9% of 71550 um of 238 trunk nets

=============================  ============  ============
Figure                         Run 011       Trial
=============================  ============  ============
upper clock wire at the rule   97.9%         97.9%
clk_core root net at the rule  72.6%         72.6%
router violations              0             0
=============================  ============  ============

Route order is not the cause, and the flow keeps its plain detailed route. Only the trial's clock layer share
was measured: no timing, ECO or other check ran on it.
