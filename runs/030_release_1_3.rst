030: release 1.3, the ECO's signed-off build
============================================

Run 030 is the build of release 1.3: a clean checkout of commit c607198,
whose flow and ECO equal run 029's and whose runs/signoff.csv holds run
029's figures, beside the locked files. ``make signoff SIGNOFF_CORES=8``
rebuilt release 1.2 from synthesis, then the ECO on its final database, and
judged both, in 52 minutes. Both final DEFs have the digests of runs 028 and
029 (release 1.2 47f6979aa26e, release 1.3 a98eb82afbdc). It ended::

    SIGNOFF PASS pda: 30 passed; not applicable: frozen, rebuilt, levels, faults
    own checks: 0 open
    8 passed, 0 failed
    SIGNOFF PASS pda_eco1: 32 passed; not applicable: rebuilt, levels
    own checks: 0 open
    8 passed, 0 failed

with lock, record, frozen, goals and faults among the 32 of pda_eco1. The
ECO's figures are those of run 029: cells_added 14, cells_removed 4,
cells_resized 0, cells_moved 0, nets_rerouted 42, 37,882 placed cells and
643,863 um2, setup +0.709 ns and hold +0.078 ns. The own checks on the ECO's
layout::

    PASS  clock_insertion_core  2.347 ns against 2.7 ns
    PASS  clock_skew_core  0.270 ns against 0.6 ns
    PASS  clock_insertion_fe  1.667 ns against 2.7 ns
    PASS  clock_skew_fe  0.235 ns against 0.6 ns
    PASS  clock_layers  100.00% of 80630 um of 226 trunk nets (0 unrouted, 0.0 um off the rule) ...
    PASS  top_layers  no net above its highest layer ...
    PASS  utilization  53.0% without the layout's 57359 um2 of buffers, 55.4% with them ...
    PASS  scan_shift  all 8 chains intact ...

``make handoff`` wrote release 1.3's views, and its read-back timed the
netlist, SPEF and hand-off SDC alone::

    pda_func.sdc at slow, 37889 instances, setup WNS 0.709 ns, hold WNS 0.267 ns
    pda_func.sdc at typical, 37889 instances, setup WNS 2.223 ns, hold WNS 0.173 ns
    pda_func.sdc at fast, 37889 instances, setup WNS 2.958 ns, hold WNS 0.078 ns
    pda_shift.sdc at slow, 37889 instances, setup WNS 2.829 ns, hold WNS 0.267 ns

The views equal run 029's byte for byte except the GDS and the three SPEF
files, whose headers carry the time they were written. ``make
handoff-compare`` in run 029 gave what moved against release 1.2
(integration notes, section "Release 1.3").

``signoff run signoff/pda_eco1.toml --release -j 8`` on the same build ended::

    SIGNOFF PASS pda_eco1: 32 passed; not applicable: rebuilt, levels

in 17 minutes. signoff/pending is empty, so the block is signed off as
release 1.3.

The density rules, an ATPG run and chip-level timing or DRC with the views
were not run.
