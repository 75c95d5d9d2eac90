015: whole sign-off of the flow of run 013
==========================================

After runs 011 to 013 the flow was committed (6bc7cb6, with the router at 8
threads in 473e3e7) and run again from synthesis into build/pda; its routed
database equals run 013's byte for byte. ``signoff run signoff/pda.toml
--record`` on it took 19.0 minutes on 10 cores and ended::

    PASS  structure    6 of 6 items passed
    PASS  crossings    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        39 of 39 items passed
    PASS  clocks       16 of 16 items passed
    PASS  power        4 of 4 items passed
    PASS  routing      6 of 6 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  lvs          10 of 10 items passed
    PASS  ir           2 of 2 items passed
    PASS  rtl          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
            note: density was not checked
    SIGNOFF PASS pda: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and wrote its figures to runs/signoff.csv. The project's own checks on the
same database (``signoff/own_checks.sh``)::

    PASS  clock_insertion_core  2.461 ns against 2.7 ns
    PASS  clock_skew_core  0.374 ns against 0.6 ns
    PASS  clock_insertion_fe  1.544 ns against 2.7 ns
    PASS  clock_skew_fe  0.433 ns against 0.6 ns
    OPEN  clock_layers  99.0% of 73859 um of 240 trunk nets ... against 100%
    PASS  top_layers  no net above its highest layer
    PASS  utilization  53.1% without the layout's 25866 um2 of buffers
    PASS  scan_shift  all 8 chains intact
    own checks: 1 open

================================  ===============  ===============
Figure (slow corner unless said)  Run 014 (010)    Run 015 (013)
================================  ===============  ===============
setup slack, func / shift         +0.489 / +1.777  +0.768 / +2.059
hold slack, fast / slow           +0.095 / +0.250  +0.083 / +0.277
clock latency, skew (command)     2.089, 0.246     1.991, 0.326
clock slew at typical             86.5 ps          93.5 ps
router violations, DRC markers    0, 0             0, 0
static IR drop                    0.08%            0.05%
power, workload                   32.3 mW          32.3 mW
clock wire at the trunk rule      97.7%            99.0%
nets above their layer            2                0
cells placed                      41,108           41,249
cell area, um^2                   662,800          663,018
================================  ===============  ===============

The clock-layer share stays open, with its cause, in signoff/pending. The
density rules of the DRC deck were not run.

``make signoff SIGNOFF_CORES=10`` from a fresh clone of commit 3c6672e then
rebuilt everything from synthesis to GDS in 21.7 minutes in all: the DEF came
out byte for byte the same as above (the GDS differs only in its time stamp),
the sign-off ended SIGNOFF PASS with 30 checks passed, the record among them,
and the own checks ended with the same single open item.
