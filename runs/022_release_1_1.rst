022: release 1.1, the signed-off build
======================================

Run 022 is the build of release 1.1: a clean checkout of commit 1ee0be1,
whose flow equals run 021's (commit e7a99d5) and whose runs/signoff.csv
holds run 021's figures. ``make signoff SIGNOFF_CORES=8`` rebuilt the whole
flow from synthesis in 32 minutes, beside another layout build on the same
machine, and gave the final DEF the digest of run 021 (75752030777a). It
ended::

    SIGNOFF PASS pda: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The checkout stood outside the project's folder, where the locked copies
cannot be compared, so ``lock`` was not applicable there. The own checks on
the same database::

    PASS  clock_insertion_core  2.256 ns against 2.7 ns
    PASS  clock_skew_core  0.248 ns against 0.6 ns
    PASS  clock_insertion_fe  1.618 ns against 2.7 ns
    PASS  clock_skew_fe  0.187 ns against 0.6 ns
    PASS  clock_layers  100.00% of 86724 um of 253 trunk nets (0 unrouted, 0.0 um off the rule) ...
    PASS  top_layers  no net above its highest layer ...
    PASS  utilization  53.2% without the layout's 25256 um2 of buffers, 54.2% with them ...
    PASS  scan_shift  all 8 chains intact ...
    own checks: 0 open
    8 passed, 0 failed

``make handoff`` then wrote the views in 1.5 minutes (GDS digest
0fe095922bf8). The checkout was moved beside the locked files, and
``signoff run signoff/pda.toml --release -j 8`` on the same build took about
14 minutes and ended::

    SIGNOFF PASS pda: 30 passed; not applicable: frozen, rebuilt, levels, faults

with lock, record and goals among the 30. signoff/pending is empty, so the
block is signed off.

Worst paths
-----------

Sign-off's worst paths are those of run 021, since the layout is the same
(record 021, section "Worst paths"). The hand-off read-back timed the
netlist, SPEF and hand-off SDC alone at each corner::

    pda_func.sdc at slow, 42878 instances, setup WNS 0.756 ns, hold WNS 0.251 ns
    pda_func.sdc at typical, 42878 instances, setup WNS 2.304 ns, hold WNS 0.175 ns
    pda_func.sdc at fast, 42878 instances, setup WNS 2.998 ns, hold WNS 0.106 ns
    pda_shift.sdc at slow, 42878 instances, setup WNS 1.726 ns, hold WNS 0.251 ns

What was not run
----------------

The density rules of the DRC deck, an ATPG run and chip-level timing or DRC
with the views were not run, as for release 1.0.
