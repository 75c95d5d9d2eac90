053: release 1.8's bank gates on the RTL
=========================================

Release 1.8's first source change puts the 13 register banks that run 051
chose behind clock gates of their own (specification, section "Release 1.8:
power recovery of the 133 MHz block"). The patch is
``grade/pda_lp/bank_gates.patch`` on release 1.6's patched copy, and ``make
pda_lp-src`` writes release 1.8's copy into build/pda_lp/src. Each gate's
enable is its bank's load condition as release 1.6 writes it, clears
included, and the gated registers load at every edge of their gate. No
synthesis or layout was run, so this record covers the RTL and the bench
only.

The first version kept each register's own load condition behind its gate.
Coverage then found 15 hold branches that no run reaches, since the gate
opens only when the register loads. The gates now take the place of the
hold, as the product's accumulator gate does, and the checks below hold
each gate to exactly release 1.6's load cycles.

Bench
-----

``signoff run signoff/pda_lp.toml --only lock,design,bench`` (sign-off 1.6d,
the sources of commit ee4cbd2) passes all three checks, and the figures
equal release 1.6's from the same command on ``pda_eco2``::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        16 of 16 items passed, 304 s
            note: the runs took 45 s in all; over 40 s makes gatesim and mutants slow

==========================  ===========  ===========
Figure                      Release 1.6  Release 1.8
==========================  ===========  ===========
bench_bin_cycles            1317         1317
bench_bin_cycles_level0     1317         1317
bench_bin_cycles_level1     1189         1189
bench_bin_cycles_level2     1062         1062
bench_pass_cycles           1717         1717
bench_port_bin_cycles       1718         1718
rtl_simulation_s            35.9         45.1
==========================  ===========  ===========

The runs are slower in the bench's simulator with the 13 new gated clocks.
On the first version, the twelve runs repeated one after
another from the same builds took 34.8 s for release 1.6 and 42.9 s for
release 1.8. Sign-off only notes the time, but gatesim and the mutants
repeat the runs, so they will take longer as well.

Coverage and mutants
--------------------

``signoff run signoff/pda_lp.toml --only mutants,coverage -j 3`` passes both
checks, in 16 and 6 minutes, on the first version and again on the final
one. The two points that coverage still misses are the two branches that
release 1.6's RTL leaves as well, the peak's rounding branch
(pda_peak.sv:234) and the scan-mode arm of the reset synchronizer.

=================  =====================  =============  =============
Figure             Release 1.6 (run 042)  First version  Release 1.8
=================  =====================  =============  =============
lines              passes                 99.87%         99.87%
branches           passes                 98.25%         99.76%
mutants, all       28 of 30               27 of 30       27 of 30
mutants, control   16 of 20               16 of 20       16 of 20
=================  =====================  =============  =============

The new registers move the draw. The one new survivor inverts bit 21 of
u_product.waiting_d2, a register of the phase accumulators that no bank
gate touches. Survivor 109, data_valid stuck at 1 in hold_first, survived
in release 1.6 too, and now reaches u_first_gate's enable as well as the
held words.

Bank checks
-----------

Release 1.8's own bench patch (``grade/pda_lp/bank_asserts.patch``) adds one
check to each gated bank, bound into its unit. It asserts that the gate's
enable is high in every cycle in which the bank loads by release 1.6's
condition and low in every other cycle, read just before the edge. ``make
pda_lp-bank-gates`` runs the twelve runs in the four-state simulator with
these checks and the gate checks of the testbench (a gated clock may rise
only while its unit's clock is high). All twelve passed, and every check
saw its bank load:

===============================  ==========
Bank                             Loads
===============================  ==========
u_output queue                   27,486
u_output last_word               3,439
u_control out_header             3,441
u_ingest pass_a2                 1,534
u_ingest pass_a3                 1,530
u_ingest pass_a4                 1,529
u_ingest slot 0                  1,534,312
u_ingest slot 1                  1,146,732
u_ingest bin_index, drop_count   8,260
u_product first_0, first_1       45,479
u_product second_1, upper_tag    45,426
u_product active_d3              93,542
u_accum best_sum                 4,754
===============================  ==========

The two header loads more than the queue's last word are both in
reset_core, where a core reset can fall between a header's load and its
send.

``make pda_lp-bank-gates-fault`` plants two faults, each in a copy of the
RTL. The first is the one that the design review asks for, u_count_gate
without its clear term (the last word of a well-formed configuration
packet). The second opens u_queue_gate for the last word's transfer too.
Each copy fails all twelve runs on its own gate's check::

    bank-gates-fault: fault_clear caught in 12 runs (u_ingest bin_index, drop_count: gate closed)
    bank-gates-fault: fault_open caught in 12 runs (u_output queue: gate open)

The bench alone fails ten of the twelve runs on the first fault (in
workload, 11 expected result packets never came), but fullscale and
reset_random pass it. It passes all twelve on the second, because the extra
edge shifts the queue only after its last word has gone, and the next send
loads every word again.

The first fault is also listed in ``pda_lp``'s sign-off configuration, with
``make pda_lp-bank-gates`` as its command. Sign-off's faults check plants it
in a copy of the project and passes (``signoff run signoff/pda_lp.toml
--only faults``)::

    PASS  faults       1 of 1 items passed, 401 s
    bank_gate_without_clear: the command exited with 2 and printed 'gate closed'

Not checked
-----------

* The equivalence checker was not tried on the patch against release 1.6's
  RTL, so the proof of P-9 rests on the bench checks and the bench.
* No gating slack was read. The enables were kept short by construction, and
  the queue's, which takes m_axis_tready at 3.0 ns, is the one to watch at
  placement.
* No power was measured. The gains are run 051's estimates on release 1.6's
  tree.
* The gate-level runs (gatesim), the forced-upset test, the four-state
  check and CI do not cover release 1.8 yet.
* The four-state simulator starts every flop unknown, so reset_random ran
  from that start in the bank checks and not from a random one.
