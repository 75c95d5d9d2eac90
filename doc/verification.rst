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
config              coefficient loads, a pass keeping its coefficients, level 3 taken as 2,
                    ignored header bits, a weak input at gain 12 and 0, updates near and at
                    the a2 limits
malformed           bins before any configuration, early and late TLAST, a TUSER change
                    mid-bin, a last bin dropped, a pass of one dropped bin, a dropped first
                    bin, merged bins, a configuration during a pass, surplus bins,
                    malformed configurations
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
