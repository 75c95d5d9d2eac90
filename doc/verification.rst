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

The sign-off's default draw catches 27 of 30 mutants overall and 16 of 20 in
control logic (bars 26 and 14). Its survivors, and what was found about them:

* pda_ingest_bank, release_wait stuck at 0: frees a bank one clk_fe cycle
  early. The core has dropped its ack by then, so no output changes, and a
  test would need a cycle count across the crossing.
* pda_clock_gate, the clock inverted into one start-value gate of pda_refit:
  the gated registers capture the same values half a cycle early.
* pda_control, a state constant in the end-of-bin branch, and acc_busy
  stuck at 0 in the accumulation's clear: the first was not analysed, the
  second only lets an accumulation of an abandoned pass finish.
* pda_product, taper_valid without reset, start stuck at 0 in the clock-gate
  enable and data_valid stuck at 1 in the first-word hold: not analysed in
  this draw. The enable of a clock gate one cycle late and an unreset valid
  that reset clears through the pipeline are the likely reasons.

Other draws (seeds 2 and 3) were also run and their survivors answered with
new tests where one could reach them.

Not covered
-----------

The testbench runs in functional mode only, so test_mode, scan capture and
the reset bypass are exercised by no simulation beyond the shift flush. No
ATPG run has been made, so stuck-at coverage is unknown. The CDC handshake is
checked by assertions and by reset sweeps over a window of cycles, not by a
formal proof.
