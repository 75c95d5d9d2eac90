028: release 1.2, the signed-off build of the area work
=======================================================

Run 028 is the build of release 1.2: a clean checkout of commit 515061d,
whose flow equals run 027's and whose runs/signoff.csv holds run 027's
figures, beside the locked files. ``make signoff SIGNOFF_CORES=8`` rebuilt
the whole flow from synthesis in 27 minutes, gave the final DEF run 027's
digest (47f6979aa26e) and ended::

    SIGNOFF PASS pda: 30 passed; not applicable: frozen, rebuilt, levels, faults

with lock and record among the 30. The own checks on the same database::

    PASS  clock_insertion_core  2.347 ns against 2.7 ns
    PASS  clock_skew_core  0.270 ns against 0.6 ns
    PASS  clock_insertion_fe  1.666 ns against 2.7 ns
    PASS  clock_skew_fe  0.234 ns against 0.6 ns
    PASS  clock_layers  100.00% of 80630 um of 226 trunk nets (0 unrouted, 0.0 um off the rule) ...
    PASS  top_layers  no net above its highest layer ...
    PASS  utilization  52.5% without the layout's 31990 um2 of buffers, 53.8% with them ...
    PASS  scan_shift  all 8 chains intact ...
    own checks: 0 open
    8 passed, 0 failed

``make handoff`` wrote the views in 1 minute, and its read-back timed the
netlist, SPEF and hand-off SDC alone::

    pda_func.sdc at slow, 37879 instances, setup WNS 0.710 ns, hold WNS 0.264 ns
    pda_func.sdc at typical, 37879 instances, setup WNS 2.223 ns, hold WNS 0.173 ns
    pda_func.sdc at fast, 37879 instances, setup WNS 2.958 ns, hold WNS 0.078 ns
    pda_shift.sdc at slow, 37879 instances, setup WNS 2.829 ns, hold WNS 0.264 ns

``signoff run signoff/pda.toml --release -j 8`` on the same build ended::

    SIGNOFF PASS pda: 30 passed; not applicable: frozen, rebuilt, levels, faults

in 12 minutes. signoff/pending is empty, so the block is signed off as release
1.2.

The figures against release 1.1 are those of record 027, since the layout is
the same. The density rules, an ATPG run and chip-level timing or DRC with
the views were not run.
