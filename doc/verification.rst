Verification of the phase-difference autofocus block
====================================================

The block is verified against a bit-accurate reference model, which was
written from the specification before the RTL. The model's generator writes
the input streams and the expected result packets under tests/cases/, and the
self-checking top-level testbench plays the streams into ``pda`` and compares
every result word. The testbench was written from the interface
specification by an engineer who did not write the RTL, and it sees the
block only at its ports. Assertions inside the RTL cover what the ports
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

All runs pass in Verilator, as the sign-off runs them, and in the four-state
simulator; together they take about 12 s in Verilator.

================  =========================================================================
Run               What it covers
================  =========================================================================
workload          16 level-0 bins at full input rate, twice; FIGURE bin_cycles and
                  pass_cycles, and the activity for power
levels            a level 0, 1, 2 sequence on a pure quartic error; bin cycles at levels 1, 2
config            coefficient loads, a pass keeping its coefficients, level 3 taken as 2,
                  ignored header bits, a weak input at gain 12 and 0, updates near and at
                  the a2 limits
malformed         bins before any configuration, early and late TLAST, a TUSER change
                  mid-bin, a last bin dropped, a pass of one dropped bin, a dropped first
                  bin, merged bins, a configuration during a pass, surplus bins,
                  malformed configurations
fullscale         256 full-scale bins, and 256 bins of the largest sums an input can reach
tone              single tones and impulses at every level
backpressure      result stream held for thousands of cycles, mid-packet and between
                  packets, and an abort while a result is held
reset_core        core reset mid-bin, during a stalled result packet, in every cycle of the
                  refit window, and the first access after it
reset_fe          front-end reset mid-traffic, in each cycle of a bank handover, before a
                  level-2 header, and the first access after it
reset_both        both resets together at the 80 ns minimum length
reset_random      a short pass after reset from a random start state
================  =========================================================================

The testbench also checks the stream rules at both ports, that s_axis_tready
is low while the front end is in reset and falls within 3 clk_fe cycles of a
core reset, that m_axis_tvalid is low during a core reset, and the form of
every result packet.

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

The bound checks in tb/pda_checks.sv run with all eleven testbench runs in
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

Other draws (seeds 2 and 3) were also run and their survivors answered with
new tests where one could reach them.

Not covered
-----------

The testbench runs in functional mode only, so test_mode, scan capture and
the reset bypass are exercised by no simulation beyond the shift flush. No
ATPG run has been made, so stuck-at coverage is unknown. The CDC handshake is
checked by assertions and by reset sweeps over a window of cycles, not by a
formal proof.
