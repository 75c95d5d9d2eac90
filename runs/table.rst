Layout runs of pda
==================

Setup and hold are the worst slack over both modes, at the slow corner for setup and at the slow and fast
corners for hold, from the stage's own timing reports (build/pda/reports/STAGE_timing.txt). Area is the
standard-cell area without fill.

===  ======================  ============  =========  ==============  =========  ===========  ============
Run  Stage reached           Setup WNS     Setup TNS  Hold WNS        Overflow   Router DRC   Cell area
===  ======================  ============  =========  ==============  =========  ===========  ============
001  7_cts                   +0.879 (est)  0          -1.136 before   n/a        n/a          n/a
002  7_cts                   +0.572 (est)  0          +0.100          n/a        n/a          n/a
003  7_cts                   -1.066 shift  -95.4      -0.035 fast     n/a        n/a          n/a
004  9_eco, GDS              +0.548        0          +0.097 fast     0          0            761,760 um2
005  9_eco, GDS              +0.540        0          +0.096 fast     0          0            see 005
===  ======================  ============  =========  ==============  =========  ===========  ============
