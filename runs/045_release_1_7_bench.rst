045: release 1.7's bench at the grade's clocks
==============================================

At 6.666 ns against 10 ns every clk_fe edge lands near one of two places in
the core cycle. The bench's clk_fe runs a few ppm off 10 ns, so those places
drift by 0.5 to 1.5 ps a cycle, and between two repetitions of a handover
sweep (25 to 45 us) the phase moves by 2 to 6 ns. With the new phase step
turned off, reset_both's 113 repetitions landed anywhere from 0.004 to 6.652
ns. Across a run the sweeps therefore saw many phases already, but none was
chosen or printed.

Release 1.7's own bench patch (grade/pda_150_spare/tb.patch, applied after
the grade's locked patch) makes that explicit:

* Each run takes three clk_fe offsets from its seed, a third of a core cycle
  apart. Before each handover-sweep repetition, with no word offered, one low
  phase of clk_fe is lengthened, never shortened, so that the edge taking the
  sweep's key word lands on the chosen offset. Each repetition prints its
  offset, and the run fails if an offset never ran or was missed by more than
  0.02 ns in more than one repetition. The handover windows run at all three
  offsets in every cycle, the return windows take them in turn.
* reset_random adds, after its power-up reset from a random start, a core
  reset alone and a front-end reset alone without traffic, a front-end reset
  alone in the second bin of a pass (which must end aborted) and a core reset
  alone in the next pass. The case must then give the model's packets.
* Every reset pulse is checked against 80 ns, 13 core cycles at 6.666 ns.
* A reset that fell on the exact picosecond of a clk_fe edge made the bench
  report s_axis_tready high in reset. The released bench has the same race;
  such a fall now comes 10 ps later.

Offsets covered at the default seeds (ns)::

    reset_core   seed 430   0.545, 2.767, 4.989   37/37, 38/38, 38/38 repetitions hit
    reset_fe     seed 4     1.173, 3.395, 5.617   37/37, 38/38, 38/38
    reset_both   seed 354   0.480, 2.702, 4.924   37/37, 38/38, 38/38

Results
-------

The twelve runs, built as sign-off builds the bench, passed on release 1.7's
copy at the default seeds and at seeds 7 and 123, and reset_random passed
from 40 random starts. Together they took 21 to 30 s of wall time on a
loaded machine, against 17 to 19 s before the patch. The same patch on
release 1.4's sources passed all twelve runs and 40 random starts, and the
logs of the four reset runs are line for line release 1.7's: the new cases
show no difference between the two releases. ``make
pda_150_spare-bench-offsets`` and ``bench-rel14`` repeat them with the
four-state simulator (12 of 12, and 4 of 4).

Each new check failed once on a bad input, none of which is in the
repository:

=========================================  =============  ==========================================
Bad input                                  Run            Outcome
=========================================  =============  ==========================================
phase step removed                         reset_both     fails, offsets missed in 36 of 37, 38 of
                                                          38 and 38 of 38 repetitions
reset pulse of 79.99 ns                    reset_random   fails, "held low for 79.990 ns"
reset synchronizer with one stage          reset_random   fails at the front-end reset alone; the
                                                          bench without the patch passes
=========================================  =============  ==========================================

The forced-upset test (``make pda_150_spare-upset``, ``upset-mutants``)
passes its six scenarios on release 1.7's RTL and catches all six hand-made
mutants. Its testbench fixes clk_core at 7.518 ns and reads no setting for
it, so it ran at release 1.6's clocks, not the grade's. It was not run on
release 1.7's netlists.

Release 1.7's sign-off of run 044 ran without this patch. Two faults planted
in the u_output patch's lines (the next word skipped, the first word
repeated), which no drawn mutant reached, were each caught by the patched
bench (``signoff run signoff/pda_150_spare.toml --only faults``, 2 of 2).

Not covered: the random-start resets run once per run at the run's phase and
are not stepped; the single-domain pulses follow the power-up reset of both
pins, so only flops without reset and the memories are still random (a reset
of one pin while the other domain has never been reset is outside the
interface); the refit-window loops, reset_fe_pass_end and the mid-bin resets
are not stepped; the four-state simulator has no random start.
