Verification of the phase-difference autofocus block
====================================================

The block is verified against a bit-accurate reference model, which was
written from the specification before the RTL. The model's generator writes
the input streams and the expected result packets under tests/cases/, and the
self-checking top-level testbench plays the streams into ``pda`` and compares
every result word. The testbench was written from the interface
specification, apart from the RTL, and it sees the block only at its ports. Assertions inside the RTL cover what the ports
cannot show: the SRAM port rule, bank ownership on each side of the
crossing, descriptor stability and the FFT's stage order.

Reference model
---------------

The model's own tests (``python3 -m pytest tests/test_model.py``) hold it to
its specification and to the physics:

* the typed tables (window correction, refit constants, twiddles, taper and
  CORDIC angles) equal their recomputed definitions;
* the phase accumulators equal the direct polynomial, the CORDIC and the FFT
  agree with floating point;
* estimates against the injected phase error at W = 12 and 16: within 0.5%
  for a quadratic error at level 0, 2% for a cubic at level 1 and 5% for a
  quartic at level 2;
* on a pure quartic error the residual falls at every level (2.09, 0.64,
  0.18 and 0.02 rad);
* a weak input (amplitude 512) is recovered with a gain shift of 12;
* a model with a flipped twiddle sign fails the quadratic check, and the
  committed vectors equal what the model writes now.

Testbench runs
--------------

All runs pass in Verilator, as the sign-off runs them, and together they take
about 14 s there (sign-off's bench check at 79b9197: 12 runs, 13.9 s of run
time). They also all pass in the four-state simulator, with the same seeds and
the same figures, in about 43 s.

==================  =======================================================================
Run                 What it covers
==================  =======================================================================
workload            passes of levels 0, 1 and 2 back to back at full input rate (two level-0
                    passes of 16 bins, the levels case three times and its level-0 pass
                    again); FIGURE bin_cycles and pass_cycles, and the activity for power
levels              a level 0, 1, 2 sequence on a pure quartic error
config              coefficient loads, a pass keeping its coefficients, level 3 taken as 2
                    (release 1.2; see section "Release 1.3"),
                    ignored header bits, a weak input at gain 12 and 0, updates near and at
                    the a2 limits
malformed           bins before any configuration, early and late TLAST, a TUSER change
                    mid-bin, a last bin dropped, a pass of one dropped bin, a dropped first
                    bin, merged bins, a configuration during a pass, surplus bins,
                    malformed configurations, and a closing pass of five bins whose fourth
                    is dropped after 2,000 words, so that the fifth is still arriving when
                    the core hands the dropped bin back
fullscale           256 full-scale bins, and 256 bins of the largest sums an input can reach
tone                single tones and impulses at every level
backpressure        result stream held for thousands of cycles, mid-packet and between
                    packets, and an abort while a result is held
reset_core          core reset mid-bin, during a stalled result packet, in every cycle of the
                    refit window, and the first access after it
reset_fe            front-end reset mid-traffic, in each cycle of a bank handover and return,
                    before a level-2 header, and the first access after it
reset_both          both resets together at the 80 ns minimum length
reset_fe_pass_end   front-end reset from a pass's last accepted word to its result packet,
                    with the earlier packet held, and after a pass that a configuration ended
reset_random        a short pass after reset from a random start state
==================  =======================================================================

The testbench also checks the stream rules at both ports, the form of every
result packet, that s_axis_tready is low while the front end is in reset and
that m_axis_tvalid is low during a core reset. After every reset it checks
the clk_fe edge at which s_axis_tready rises against the reset timing table of
the interface specification, at the edges it gives for an RTL simulation: the
3rd edge after rst_fe_n alone, and the 3rd to 5th after rst_core_n alone or as
the later pin. A rise is also an error if it comes before the 3rd clk_fe edge
after the core's own reset synchronizer has released, which is the earliest
the front end can leave a core reset. Each bound was tightened by one edge in
a copy of the testbench, and the copy failed in reset_fe, reset_core,
reset_both, reset_random and reset_fe_pass_end, as it must.

Front-end reset at the end of a pass
------------------------------------

reset_fe_pass_end sends one pass at a time, each from known coefficients, and
pulses rst_fe_n for the 80 ns minimum a given number of core cycles after the
clk_fe edge that accepts the pass's last word. Each trial then reads the
coefficients back with a one-word pass and restores them with a second. The
run checks exactly one packet for the started pass, whether it is aborted or
normal, its header fields, its coefficients against the load or against the
same pass run without a reset, the pass count of every packet and the
coefficients that follow. The outcome must lie in the windows of the
interface specification ("rst_fe_n alone"). The reset falls in every core
cycle for a level-0 pass of one bin without a load until the pass has been
normal for 64 cycles. After that, trains of resets 32 cycles apart cover
every later cycle up to the packet. A pass that needs no more history must
survive every reset of a train, so a normal packet there stands for a single
reset in each of its cycles. The other sweeps step 4 or 6 cycles.

======================================  ======  =============  ===========  ===========
Sweep                                   Trials  Aborted up to  Normal from  Interface
======================================  ======  =============  ===========  ===========
level 0, one bin, no load, every cycle  411     313.93         315.60       313 and 317
level 0, one bin, load, step 6          70      312.62         318.10       313 and 317
level 1, one bin, no load, step 6       77      354.42         360.32       358 and 362
level 2, one bin, no load, step 6       93      449.79         456.20       448 and 452
level 0, one bin, packet held, step 4   103     312.08         315.52       313 and 317
level 0, second bin, step 4             90      260.45         263.89       261 and 265
======================================  ======  =============  ===========  ===========

Cycle counts are from the accepting clk_fe edge to the reset's fall, from
run reset_fe_pass_end at commit 79b9197. A pass of one bin gave no packet for
a reset up to 4.15 cycles and the aborted packet from 4.79, inside the 3 and 7
of the interface. With the packet held, the probe before the pass waits on
m_axis_tready low until 300 cycles after the reset, and the trains run to
1,000 cycles past the normal packet time.

After a pass that a configuration packet ended, every trial gives the ended pass exactly one aborted packet with its own load, and
the new pass gives no packet, an aborted one or a normal one in that order as
the reset moves later. The interface gives no window for that case, so only
the order is checked.

The run's checks were each seen to fail once on a copy of the testbench. The
aborted window's end moved 4 cycles earlier failed on an aborted packet at
313.93 cycles, and moved 3 later on a normal packet at 315.60. The first-bin
window moved 3 earlier failed on no packet at 4.15, and an expected a2 one
higher failed on the first aborted packet. reset_fe with the aborted packet's
level one higher failed on the mid-traffic pass.

Before the RTL change for finding R-7 (RTL of c6905b8) the run, then without
its second-bin sweep, failed from the first trial with a started pass, because the
core went idle without a packet. The run stops printing after 25 errors:

.. code-block:: text

   BENCH FAIL reset_fe_pass_end at 76371.703 ns: level 0, no load: no packet after a reset 8.76 cycles after the last word
   BENCH FAIL reset_fe_pass_end: 36 errors

The same change made reset_fe fail with 665 errors in Verilator, starting
with ``unexpected result packet, header a0000902``. reset_fe had
expected no packet from a started pass that a front-end reset cut before its
last bin was read, and had dropped its expectation 20 cycles after a reset
before a level-2 header. That was the old specification. The run now expects
one aborted packet, with the pass's level and the coefficients as they stood,
for the mid-traffic pass and for each of the 43 handover and return resets,
and a normal packet followed by the new load for each of the 64 resets before
the level-2 header. This follows the change of the specification. It is not a
failing test swapped for a passing one.

Figures
-------

Run workload at commit 79b9197 (Verilator, seed 588), 72 bins in 12 passes:

=======================================  ==============
Figure                                   Core cycles
=======================================  ==============
bin_cycles (all levels, limit 1,450)     1,317
bin_cycles_level0                        1,317
bin_cycles_level1                        1,189
bin_cycles_level2                        1,062
pass_cycles                              1,717
port_bin_cycles                          1,718
=======================================  ==============

FIGURE bin_cycles is the longest interval between the starts of consecutive
bins within a pass at any level, and sign-off's goal bench_bin_cycles holds it
to 1,450. The testbench reads it at the input port. With the input kept full,
bin j + 2 resumes when bin j's bank is handed back, a fixed delay after bin j
starts, so the interval between the resumes of bins j + 2 and j + 3 equals the
interval between the starts of bins j and j + 1. The testbench itself stays at
the ports. For a cross-check, the workload run at commit 03ac837 was also
built with a monitor bound to the core's product-pass start, kept outside the
repository. It gave 1,315, 1,188 and 1,060 cycles within passes at levels 0, 1
and 2 and 1,717 across a boundary, so the port figures read 0 to 2 cycles
high, which is the jitter of the bank handshake's crossing. FIGURE pass_cycles is the same
interval across a pass boundary, and port_bin_cycles is the longest interval
between the first words of two consecutive bins at the port, the stall a host
sees once a pass.

Other checks
------------

* A four-state run (``make -f tb/xcheck.mk``) shows that no control output and
  no valid result bit is unknown after reset; on a copy whose m_axis_tvalid
  flop has no reset it fails, as it must.
* A scan shift simulation of the routed netlist flushes a pattern through all
  eight chains in shift mode; with two scan inputs swapped it fails.
* Equivalence of the placed, scan-stitched netlist with the RTL is proved in
  functional mode (scan_en held at 0). The sign-off's comparison of the final
  netlist with the RTL proves all but 167 of 17,878 compare points; those
  (partial products of the FFT's twiddle multiply) rest on 20,000 random
  cycles, as the sign-off report notes.

Mutant survivors
----------------

The sign-off's mutant check draws 30 mutants over all modules and 20 more in
control logic (seed 1, bars 26 and 14). We took each survivor of the draw at
commit 1da8070, applied it by hand to a copy of the RTL, ran the eleven
testbench runs in Verilator as the sign-off does, and compared its SRAM
accesses and port activity with those of the unmutated design.

==========  ===========  ===============  =====================================
Commit      All          Control          Survivors (mutant number)
==========  ===========  ===============  =====================================
1da8070     27 of 30     16 of 20         14, 15, 26, 93, 96, 101, 108
ae05e06     28 of 30     16 of 20         14, 15, 93, 96, 101, 108
==========  ===========  ===============  =====================================

Both rows are ``signoff run signoff/pda.toml --only lock,design,bench,mutants
-j 2`` on the named commit, which took 7 min 6 s and 5 min 25 s.

=====  ===========================================  =========================================
No.    Mutant                                       Outcome
=====  ===========================================  =========================================
14     pda_ingest_bank (bank 1), release_wait       seen at s_axis_tready, within the
       stuck at 0 in ``free``                       interface rules; stays a miss
15     clock inverted into the start-value gate     same at every port; caught by the
       of sub-aperture 3 in pda_refit               gate check of tb/checks.mk only
26     pda_control, acc_start set for a dropped     caught by the malformed run
       bin in DISPATCH
93     pda_product, taper_valid without reset       equivalent at every port
96     pda_product, start stuck at 0 in the         equivalent at every port
       clock-gate enable
101    pda_control, acc_busy stuck at 0 in          equivalent at every port
       ``acc_clear``
108    pda_product, data_valid stuck at 1 in        equivalent at every port
       ``hold_first``
=====  ===========================================  =========================================

"Equivalent at every port" below rests on the argument given from the RTL,
in functional mode, and on the compared traces: every SRAM read address and
write word, every result word and s_axis_tready in every clk_fe cycle were
identical to the unmutated design's in all eleven runs. No formal proof was
made.

Mutant 14 frees bank 1 in the cycle in which the front end's synchronizer
first shows ack low, one clk_fe cycle before the RTL does. Whenever a bin
waits for that bank, its first word moves one cycle earlier, so
s_axis_tready rises one cycle earlier and the history writes follow one
cycle earlier. The result stream is unchanged, word for word and cycle for
cycle. Both timings meet every rule of the interface specification, and the
plan's wording ("free again once the front end sees ack low") fits the
mutant at least as well as the RTL. No test written from the specification
can fail it, so it stays listed as a miss. A cycle-exact check at the
history SRAMs' pins, from the last read of a bank to the first write of the
next bin into it, would kill it once the plan states in which cycle a bank
becomes free.

Mutant 15 clocks the four 56-bit start values of sub-aperture 3 on the
falling edge of clk_core. The gate's latch then samples its enable in the
first half of the same cycle, so the registers take the same values half a
cycle early, and they are read only at the level-2 reload of a product
pass, long after ``sv_done``. No port can show it in a zero-delay
simulation. The gate check below fails on it in six of the eleven runs,
but the sign-off's bench may not reach inside the design, so it stays a
survivor of the sign-off's draw.

Mutant 26 starts an accumulation of the frame accumulated last, with the
last ``first`` flag, whenever a dropped bin is dispatched. Until now no
result word changed. Where the next bin was already waiting, the next
accumulation restarted the unit within three cycles and overwrote the few
sums written. Elsewhere the extra accumulation fell before a pass's first
accumulation, which writes the sums afresh, or in a pass that ended
aborted, whose sums nothing reads. The malformed case now ends with a pass
of five bins: three different processed bins, a dropped bin of 2,000 words,
and a processed bin. The long bin keeps the
next one out of its bank until the extra accumulation has finished, and the
second bin's power is added twice. The mutant changes that pass's a2 and df
words and fails the malformed run.

Mutant 93 leaves taper_valid out of the core reset. The internal core reset
comes from pda_reset_sync, which holds it low for at least two clk_core
edges even after a glitch on rst_core_n. At the first of them taper_valid
loads ``accept``, which is 0 in reset because the CORDIC's valid chain and
flush_count are reset, and the two later stages are held in reset
meanwhile. From then on both designs hold the same state. Only the test
mode's reset bypass can release the reset before a clock edge.

Mutant 96 enables the product unit's gate with ``busy`` alone. ``start``
comes only while ``busy`` is low, so the enable differs only in the start
cycle, and the one gated edge lost is the one that ends it. At that edge
``data_valid`` is still 0 (the first read data arrives two cycles after the
first read, which follows start), so the pair, first-word and tag registers
take no data, and the later pipeline stages carry only words that their
valid bits, on the ungated clock, mark as invalid. Every gated edge after it
is the same in both designs.

Mutant 101 lets the FFT start once the product pass is done without waiting
for the accumulation. In PRODUCT, acc_busy is set only by the DISPATCH that
started both units in the same cycle. Both run fixed-length operations
without stalls, and the accumulation's done comes 14 clk_core cycles (level
0) or 15 (levels 1 and 2) before the product's. We measured this in all 815
such pairs of ten runs at commit 1da8070 (reset_random was not measured). A
front-end reset clears both busy flags together, so the term is always true
when it is read.

Mutant 108 loads the held first words also in cycles without valid read
data, whenever ``data_index`` is even. first_0 and first_1 are read only
when the pair's second word is taken (valid, odd index) and one cycle later,
and the 256 reads of a pass come in consecutive cycles, so the valid load at
the even index is always the last one before those reads. After the last
pair the extra load falls on the same edge that reads the old value.

The bound checks in tb/pda_checks.sv run with every testbench run in
the four-state simulator (``make -f tb/checks.mk``, about 28 s), since the
sign-off's bench may not bind into the design. They are bound by cell name
into every clock gate, where a gated clock may rise only while its unit's
clock is high, and into u_acc, where an accumulation must write addresses 0
to 255 in order, one a cycle, unless a reset pin was low during it or just
before. ``make -f tb/checks.mk selftest`` shows the gate check failing on
mutant 15 and the accumulator check on mutant 26. Both also caught their
mutant in the sign-off's draw while bound into its bench (29 of 30), but the
sign-off's design check then fails, so they are not in design.json. The
check that each kind of cell carries them was seen to fail once on a copy
whose names did not match.


Findings after the first sign-off
---------------------------------

A review of the signed-off layout and of the changes since the first review
raised the findings below. R-7 to R-9 changed the plan and stand in the
design review. Each is covered as follows.

======  ===========================================  ===========================================
Id      Finding                                      Test or run
======  ===========================================  ===========================================
R-1     integration notes named a view target        ``make handoff``, run 018, and the release
        that did not exist                           build of run 020
R-2     die 1.493:1 while the core was 3:2           run 016; the sign-off's goal on
                                                     die_area_um2 and ``make floorplan-check``
R-3     clk_fe skew rose to 0.433 ns untraced        run 019 (cause and fix), ``make
                                                     check-clocks``
R-4     mutant survivors not analysed                section "Mutant survivors" above
R-5     flow timing 0.26 ns off the sign-off's       run 016 (per-corner extraction, table of
                                                     flow against sign-off), run 020
R-6     no worst paths on record                     run 020
R-7     front-end reset lost an ended pass           ``reset_fe_pass_end``, ``reset_fe``
R-8     bin figure failed across a pass boundary     ``workload``
R-9     reset recovery counts one edge short         ``reset_fe``, ``reset_core``,
                                                     ``reset_both``, ``reset_random``
grade   end-of-life derate at the slow corner only   run 016 (both SDCs, every corner)
layers  clock-layer share 99.0%                      run 017, ``make check-clock-layers``
======  ===========================================  ===========================================

Release 1.3
-----------

Release 1.3 makes a configuration packet of level 3 malformed. The released
RTL, testbench, model and vectors stay as they are, and the change lives in
eco/level3 as patches to a copy that ``make eco1-src`` writes under
build/eco1/src (eco/level3/README.rst). The patched model gives no
configuration for a level-3 packet. Its own tests gain three: the rule on
single packets (no field leaks, and 3 in bits [9:8] of a coefficient word is
data), the headers of the level3 case, and that each new case gives other
results under the old rule wherever the ports can show it. The bench keeps
its twelve runs, and the new cases run inside them:

==================  =======================================================================
Run                 What it adds in release 1.3
==================  =======================================================================
config              the level3 case after the config case, with 20% output stalls: level 3
                    with load 0 and with a load (N = 1, gain 15) followed by bins and a good
                    pass; level 3 right after a good packet and before one; level 3 after a
                    pass's first bin, cutting its second bin and cutting its last bin;
                    level-3 word 0 without TLAST, packets of one, three and five words, one
                    ended by a bin, and a good load whose coefficient words hold 3 in
                    bits [9:8]. The config case's level-3 pass now sends nothing.
reset_core          the level3_reset case offered while rst_core_n is low, and in the first
                    clk_fe cycle after the release
reset_fe            the level3_reset case after an idle front-end reset, and in the first
                    cycle after a reset that cuts a pass whose first bin the core finished
reset_both          the level3_reset case in the first cycle after both resets
==================  =======================================================================

Each reset test also checks that the level-3 word was the one waiting at the
port when s_axis_tready rose. No outcome depends on the phase between the
clocks. ``make eco1-vectors`` generates the copy's vectors again: every
released vector comes out byte for byte the same except the config case's,
whose results change and whose header line no longer calls level 3 a level-2
pass. It failed, as it must, on a copy with one expected word changed.

The sign-off's function checks on the patched copy (``signoff run
signoff/pda_eco1.toml --only design,bench,coverage,mutants``): bench 16 of 16
items, 16.2 s of simulation, coverage 99.87% of lines and 99.76% of branches,
mutants 28 of 30 and 16 of 20 caught, and with ``--seed 2`` 27 of 30 and 18
of 20. Neither draw put a mutant in the changed lines. Two mutants of the new
rule are planted as faults of the sign-off configuration and both are caught:
the rule dropped (caught by an RTL assertion in pda_refit, and by the bench's
header check with assertions off) and the level read from the current word
only. Three more hand-made mutants (3 taken for 2, ``starts`` inverted in the
level's select, and the rule applied at the first word instead of the last)
were caught in a throw-away copy.

The patched bench was run on the released RTL. config failed with 108
errors (first ``config result 2: word 0 is a0000603, expected a0000403``),
reset_core with 32, reset_fe with 34 and reset_both with 16, and the other
eight runs passed. Two checks cannot fail there, because release 1.2 gave the
same results at the ports: the level3_framing group, whose packets were
already malformed, and a level-3 load followed at once by a good packet,
whose pass never got a bin. They guard against a front end that judges the
level from the wrong word.

150 MHz grade
-------------

The 150 MHz grade runs release 1.3's patched copy of the testbench with
``+period_ns=6.666`` on every run, so clk_core runs at 6.666 ns against
clk_fe's 10 ns, a ratio of 1.5. The grade's copy (build/pda_150/src, written
by ``make pda_150-src``) adds one patch, grade/pda_150/tb.patch, to the
bench. Every other item that the grade's tests must cover was already there
at the new period:

==========================================  ===============================================================
Item at the grade's clocks                  Run and how it holds at 6.666 ns
==========================================  ===============================================================
every released run                          all twelve, with the period on each
each reset at its minimum length            every reset run: the pulse is set in ns (80 ns, 12.0012 core
                                            cycles and 8 clk_fe cycles), not in cycles
each reset alone and together, mid-traffic  reset_core, reset_fe, reset_fe_pass_end, reset_both
together from a random start state          reset_random (a reset alone from a random state is not run)
each cycle of a bank handover and return    reset_core, reset_fe, reset_both, swept in clk_core cycles by
                                            the grade's patch (below)
an access in the first cycle after a reset  the level3_reset case in the three reset runs: a word waits at
                                            every rise of s_axis_tready
front-end reset at the end of a pass        reset_fe_pass_end, with the windows counted in core cycles
bin cycles at every level                   workload, which fails if a level has no interval
==========================================  ===============================================================

The released reset runs step the reset through a bank handover in clk_fe
cycles, about 1.5 core cycles each at this ratio, which left 7 to 9 of the
first 20 core cycles after a bin's last word, and 13 to 15 of the 36 around
the bank's return, without a reset. The grade's patch places each reset in a
given clk_core cycle, counted from the edge that takes the bin's last word
(from the edge 8 words earlier for a reset inside the bin), checks that it
fell in that cycle, and sweeps -5 to 18 and 250 to 290 core cycles, the same
stretches of time as before. It failed, as it must, on a copy whose sub-cycle
spread used the clk_fe period again: reset_core, reset_fe and reset_both
each with 21 errors, the first ``reset meant for clk_core cycle 3 after the
last word fell in cycle 4``. The patched runs also pass at 7.518 ns.

The grade's sign-off bench passed 16 of 16 items with the patch. The
workload gave 1,316 cycles a bin at level 0, 1,189 at level 1 and 1,061 at
level 2, within the 1,450 of the specification, and 1,718 cycles between
passes at the port (FIGURE port_bin_cycles of the workload run in run 035's
sign-off). reset_fe_pass_end saw the last aborted and the first
normal packet at 315.23 and 316.26 core cycles for a one-bin pass at level 0
(M = 314), inside the grade's windows, and rst_fe_n and rst_core_n released
s_axis_tready at the 3rd and the 3rd to 5th clk_fe edges.

Weaknesses of the grade's tests: the clocks run free, so which short
handshake state a given core cycle meets shifts from trial to trial, and a
probe inside the design counted 11 to 13 of 15 handshake states reached by
the patched runs (10 of 15 before). The bench still checks release 1.3's
windows (normal from M + 3, aborted packet of a one-bin pass from 7), which
lie inside the grade's and are stricter than them in simulation, where no
flop goes metastable, so the late ends of the grade's windows are never
reached. Each run uses one seed. The grade's RTL is release 1.3's, so its
mutants and coverage are those of release 1.3, run again by its sign-off.

Release 1.5 with spare cells
----------------------------

Release 1.5 runs release 1.3's patched copy of the testbench, model and
vectors unchanged (build/eco1/src), so its function is verified by the same
runs, and CI runs that bench once, for release 1.3. What is new is in the
layout, and these checks cover it:

==========================================  ===============================================================
Item                                        Check and result
==========================================  ===============================================================
spares add no function                      equivalence of the placed netlist with the RTL, with scan_en
                                            held low and the spare flops unmatched, and sign-off's equiv
                                            and gate-level simulation on the final layout (run 039)
every spare as its kind's rule says         the spare check on the placed and the final layout, which fails
                                            on three damaged copies on the rule that each one breaks
spare flops in the chains                   the own scan shift check through all 8 chains (7 of 688 or 689
                                            flops, 1 of 515)
spare flops on leaves of their own          the spare check's clock leaf rule, and the own insertion, skew
                                            and clock-layer checks, which count their leaves
the drop-in                                 sign-off's frozen check against release 1.3's final DEF (ports,
                                            pins, pin order, outline) and ``make handoff-pins``
the base for a metal fix                    ``make release-digests`` with release 1.5's digest, and its fault
                                            target on a changed copy
==========================================  ===============================================================

The bench does not reach the spare flops in functional mode, where they hold
0 and drive only the next scan input. No test uses a spare, since no metal
fix is carried out in this release.

Release 1.6
-----------

Release 1.6 keeps a stored level of 3 away from the core's units (interface
specification, section "A stored level of 3"). No well-formed stream stores
that level, so the locked bench cannot show the change. It passes its twelve
runs on release 1.6, and on each of the six mutants of the guard below as
well. The test is therefore a testbench of our own, which reaches inside the
design (eco/upset_level and its README). It forces the level bits of one
stored descriptor to 3 from the clk_fe edge that writes it until
pda_control has taken it, checks that the core captured 3, asserts
that every unit starts at a level below 3 and compares every result word
with the model's packets. Six cases cover an upset of a first bin with and
without a load, a middle bin, a last bin, the bin of a one-bin pass, and no
upset as a control. For a first bin the expected packets are the model's on
the stream with that pass's level set to 0. The RTL of release 1.6 gives
exactly these, so the model needed no change. The same testbench runs on a
netlist, where a script finds the forced and watched registers' Q nets by
their instance names.

Run 041 gave these results:

=======================================  ========================  ======================================================
Design                                   Target                    Result
=======================================  ========================  ======================================================
release 1.6, RTL                         ``eco2-upset``            6 of 6 cases pass, 2.9 s
release 1.5, RTL                         ``eco2-upset-base``       control passes, 5 of 5 upsets fail with a unit
                                                                   started at level 3, as expected, 2.9 s
release 1.5, final netlist               ``eco2-upset-netlist``,   control passes, 5 of 5 upsets fail with the RTL's
                                         ``EXPECT=fail``           packets, 4.4 s
release 1.5, synthesized netlist         the same                  the same, 3.8 s
release 1.6, RTL synthesized in a        ``eco2-upset-netlist``    6 of 6 cases pass
scratch folder
release 1.6, six mutants of the guard    ``eco2-upset-mutants``    6 of 6 caught, 9.9 s
the patched copy's vectors               ``eco2-vectors``          34 of 34 files the same
the patched copy                         model tests, sign-off's   33 tests pass, lock, design and bench 16 of 16 items
                                         lock, design, bench
=======================================  ========================  ======================================================

Release 1.5 lets the level reach the units. A first bin's upset starts every
unit at level 3, and RTL assertions in pda_accum, pda_peak and pda_refit fail
(7, 3 and 6 times over the run). The pass reports level 3 with its estimate
bit set, keeps the coefficients it started from, since the refit has no
constants for level 3, and fills all four df words. The one-bin case gives:

.. code-block:: text

   packet 0 is a0000701 004c4b40 0016e360 fff6d840 000003e0 00000096 00000096 00000096, expected a0000401 00b1a340 0016e360 fff6d840 fffff355 00000000 00000000 00000000

A middle or last bin's upset runs that bin's product pass as at level 2, and
every packet from that pass on differs. The cases put these upsets in passes
of level 1 and 0, where that shows. Both netlists of release 1.5 give the
RTL's packets word for word. On a netlist the start check can only see the
pass's level register, so there the middle and last upsets fail on their
packets alone.

==========================  ==============================  ======================  ==============
Mutant of pda_control       Edit                            Caught by               Locked bench
==========================  ==============================  ======================  ==============
level_unmapped              pass_level loads bin_level      first-bin cases         12 of 12 pass
three_as_two                3 becomes 2                     first-bin cases         12 of 12 pass
three_as_one                3 becomes 1                     first-bin cases         12 of 12 pass
product_bin_level           prod_level = bin_level          all five upsets         12 of 12 pass
start_values_bin_level      sv_level = bin_level            first-bin cases         12 of 12 pass
header_bin_level            normal header from bin_level    first-bin cases, last   12 of 12 pass
==========================  ==============================  ======================  ==============

Each of the project's new checks was seen to fail once. ``eco2-upset``
failed when the simulation was cut off after 1 s, the judge failed on a log
without its closing line and on the unmutated RTL taken as a mutant, the
netlist script stopped on a netlist with ``u_control.bin_level[1]`` renamed,
``EXPECT=pass`` failed on release 1.5's synthesized netlist, and
``eco2-vectors`` failed on a copy with one expected word changed.

Weaknesses of these tests: only the descriptor's level field is forced. The
guard treats an upset of ``bin_level`` in the core as one of the descriptor,
but an upset of ``pass_level`` itself after the load would still start the
units at level 3. No test upsets either register. The cases run at one clock phase,
without input gaps, output stalls, dropped bins, resets or a configuration
packet that ends the upset pass, so the reset windows of an upset pass are
taken from the RTL, not simulated. The mapped and final netlists of release
1.6 did not exist yet, so the netlist rule was tested on release 1.5's
netlists and on a synthesis of release 1.6's RTL only. The upset testbench
runs in the four-state simulator only.

Release 1.7
-----------

Release 1.7 runs the grade's copy of the testbench on release 1.6's patched
sources, with the u_output patch and a bench patch of its own (run 045).
At 6.666 ns against 10 ns the clk_fe edges keep nearly their place in the
core cycle within a sweep repetition, so the patch takes three offsets a
third of a core period apart from each run's seed and sets clk_fe's phase
to each before a handover-sweep repetition by lengthening one low phase.
Each repetition prints its offset, and a run fails if an offset was never
hit. reset_random adds a reset of each domain alone after its random start,
one of them cutting a pass, and every reset pulse is checked against 80 ns
(13 core cycles). All twelve runs pass on release 1.7 and on release 1.4's
sources, whose new reset logs equal release 1.7's. The phase-step check, the
80 ns check and the single-domain resets each failed on a bad input.

The drawn mutants of release 1.7's sign-off missed the u_output patch's
lines, so two faults are planted there (the next word skipped, the first
word repeated), and the bench catches both. The forced-upset test of release
1.6 runs at the grade's clocks on a copy of its testbench whose clk_core
period is patched to 6.666 ns (grade/pda_150_spare/upset/clocks.patch): 6 of
6 scenarios pass on release 1.7's RTL, its synthesized netlist and its final
netlist, and release 1.6's six mutants of the guard are caught in release
1.7's RTL (run 047; release 1.7's sign-off target runs all four). The
single-domain resets follow a reset of both pins, so only the
flip-flops without reset and the memories are still random then, and the
refit windows, the reset at a pass's end and the mid-bin resets are not
stepped through the offsets.

Not covered
-----------

No simulation lets a synchronizer's first flop go metastable, so the late
edge of each row of the reset timing table and the outer cycle of each
front-end reset window are never reached. The bench holds the RTL to the
earlier ends that the interface gives for a simulation. The interface gives
no separate rise window for both resets released with rst_fe_n the later pin,
and the bench applies the core reset's 3rd to 5th edge, counted from rst_fe_n.
It gives no window either for a reset after a pass that a configuration packet
ended, where only the order of the outcomes is checked. The window for a later
bin is swept at level 0 only.

The testbench runs in functional mode only, so test_mode, scan capture and
the reset bypass are exercised by no simulation beyond the shift flush. No
ATPG run has been made, so stuck-at coverage is unknown. The CDC handshake is
checked by assertions and by reset sweeps over a window of cycles, not by a
formal proof.
