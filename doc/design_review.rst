Design review
=============

The plan was reviewed twice before the RTL was written, by readers who had
only the requirements and the plan and worked concrete cases through it.
Every finding below held for the plan as first written. The fix is now part
of the plan of the block or the interface specification, and the last column
names the testbench run, assertion or flow run that covers it. Runs are the
top-level testbench's (``+test=NAME``) unless stated otherwise.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - At W = 16 a power is up to 2^31 and 256 bins need 39 bits. A tone at
       half scale wraps the 32-bit sum after 16 bins, and the search settles
       on a sidelobe.
     - serious
     - Each power is shifted right by 2W - 24 bits and the add saturates.
     - ``fullscale``: 256 full-scale bins against the model.
   * - DR-2
     - Two passes of 8 bins: the last accumulation, a separate peak search
       and the refit push the next pass's first bin about 1,935 cycles after
       the last one, which the bin figure would count.
     - serious
     - bin_cycles is measured between bins of one pass. The peak is tracked
       during every accumulation, and the pass overhead is its own figure.
     - ``workload`` prints FIGURE bin_cycles and FIGURE pass_cycles.
   * - DR-3
     - From zero coefficients a pure quartic error moves a2 by 32,768 a4 at
       level 0 and by 106,496 a4 at level 1, and a level 2 that updates only
       a4 leaves a larger residual than level 0 alone.
     - serious
     - Level 1 fits a2 and a3, level 2 fits a2, a3 and a4 together.
     - ``levels`` against the model; the model's own test shows the
       residual falling at each level.
   * - DR-4
     - N = 16 and bin 16 ends early: no bank is handed over, the core waits
       for ever, and the next pass's first bin is taken as bin 16.
     - serious
     - Every bin is handed over, a dropped one with a flag and the drop
       count in its descriptor. The core counts it toward N.
     - ``malformed``: a pass whose last bin is dropped, and a pass of one
       dropped bin.
   * - DR-5
     - Coefficients kept across a core reset are unknown after power-up, can
       be half-written when the reset falls inside the refit, and can
       capture mixed bits.
     - serious
     - rst_core_n clears a2 to a4, the refit writes all three in one cycle,
       and the front-end reset reaches the core only as synchronized data.
     - Four-state reset run; ``reset_core`` with a core reset in every
       cycle of the refit window.
   * - DR-6
     - SRAM clock pins on trunk taps arrive about 1.3 ns before registers
       behind a clock gate and three buffer levels, against a 0.6 ns skew
       limit.
     - serious
     - Each SRAM clock pin is driven from its own leaf buffer at register
       depth. The floorplan leaves room for the hold delay cells that this
       costs on the about 364 driven SRAM inputs.
     - Clock tree stage and the skew script (next milestone).
   * - DR-7
     - At level 1 both pulses of a pair lie in one macro, so a single
       address read per cycle doubles the product pass.
     - minor
     - Both macros are read every cycle, alternating between the two
       addresses of a pair, with two accumulator sets in turn.
     - ``workload`` prints bin_cycles at levels 1 and 2.
   * - DR-8
     - Multiplying an operand by the twiddle before the add is a
       decimation-in-time butterfly on decimation-in-frequency addressing.
       An impulse at n = 129 comes out with DC rotated.
     - minor
     - Add and subtract first, then multiply the difference.
     - ``tone``: single-tone and impulse bins against the model.
   * - DR-9
     - With m_axis_tready low after two words, a core reset drops
       m_axis_tvalid and the receiver runs the two words into the next
       packet.
     - minor
     - Every result packet starts with a marked header word carrying a pass
       count. The integration notes ask for the receiver to share
       rst_core_n.
     - ``reset_core``: a core reset during a stalled result packet.
   * - DR-10
     - A bin stopped after 300 words and followed by a configuration packet:
       with TLAST as the only delimiter, the configuration is taken as
       samples.
     - minor
     - A word whose TUSER differs from its packet's first word ends the
       packet and starts the next.
     - ``malformed``: a TUSER change mid-bin, then a pass that must run with
       the new configuration.
   * - DR-11
     - 90 + 702.83 + 400 + 702.83 um is wider than the 1,879 um core.
     - minor
     - The strip and channel widths are derived from the outline.
     - The floorplan check in CI reads macro positions, halos and core
       width.
   * - DR-12
     - The stage gap was stated as 64 cycles; stage 0 writes address 64 at
       cycle 72 and stage 1 reads it at cycle 128, 56 cycles later.
     - minor
     - The plan states 56. The no-bubble schedule holds.
     - Assertion in pda_fft that no read of a stage comes before the
       previous stage's write of that word.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-13
     - Parabolic interpolation on an untapered spectrum returns about d^3
       for an offset of d bins (0.037 for 0.3), so a level-2 refit removes
       only about 13% of a quartic error, and a bit-accurate model makes the
       same error.
     - serious
     - A Hann taper on every sub-aperture's products, and a table that
       corrects the parabolic estimate for the Hann kernel. The refit uses
       Hann-weighted moments.
     - The model's own tests hold the estimates to the injected phase error
       within a stated tolerance; ``levels`` and ``tone`` hold the RTL to
       the model.
   * - DR-14
     - A clean input of amplitude 512 gives a product of 2^18, which the
       fixed scaling turns into an all-zero spectrum.
     - serious
     - A pass-wide gain shift in the configuration packet, applied with
       saturation before the product is cut to W bits.
     - ``config``: a weak input recovered with a gain shift of 12.
   * - DR-15
     - A pass whose only bin is dropped runs the peak search on the previous
       pass's sums and applies the same correction again.
     - serious
     - The first bin accumulated in a pass overwrites the sums. A pass with
       none changes no coefficient and sends a result with the estimate bit
       clear.
     - ``malformed``: a pass of one dropped bin after a normal pass, and a
       pass whose first bin is dropped.
   * - DR-16
     - A lost TLAST merges two bins, so the pass receives N - 1 bins and the
       next pass's first bin is counted into it; a split bin leaves a
       surplus bin.
     - serious
     - Any configuration packet ends an unfinished pass as aborted, with no
       update. Bins after the N of a pass are discarded until the next
       configuration packet.
     - ``malformed``: a missing TLAST, a configuration packet during a pass,
       and surplus bins.
   * - DR-17
     - After a core reset alone the front end continues the old pass, so
       the core waits for bins of a pass it has lost or finishes on a
       partial sum.
     - serious
     - The synchronized core reset also clears the front end's packet and
       pass state, which then discards input until a configuration packet.
     - ``reset_core``: a core reset in the middle of a bin.
   * - DR-18
     - A front-end reset that falls as the core samples a descriptor clears
       its bits at different times, and the core keeps a coefficient value
       that nobody sent.
     - serious
     - Descriptor registers have no reset and are written only while the
       front end owns the bank. The minimum reset length lets the core see a
       front-end reset before the front end can write a descriptor again.
     - ``reset_fe``: a front-end reset in every cycle of a bank handover,
       then a pass that must use the kept coefficients; the descriptor
       stability assertion in pda_control.

Found during the work
---------------------

These faults of the plan came to light after the reviews, from the reference
model's tests and from the first layout runs. Each changed the plan, and the
plan's own sections now describe the fix.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-19
     - With level 1 fitting a2 and a3 alone, a pure quartic error's residual
       rises from 0.64 rad after level 0 to 2.69 rad after level 1, because
       the two local estimates push all the symmetric curvature into a2.
     - serious
     - Level 1 also updates a4, on the condition that the level-0 estimate
       over the whole aperture stays zero. The residual now falls 2.09,
       0.64, 0.18, 0.02 rad over levels 0, 1 and 2.
     - The model's quartic-levels test; ``levels`` against the model.
   * - DR-20
     - The plan's Metal5 straps across the logic would run parallel to the
       Metal1 rails and could not join them, and the grid builder stops on
       them.
     - minor
     - Metal5 straps stand only over the SRAMs, where they cross the macros'
       Metal4 supply pins; in the logic the rails join the TopMetal1 straps
       directly.
     - Sign-off grid and ir checks (static drop 0.08%).
   * - DR-21
     - Clock pins on Metal2 leave 17 um of each root net below the trunk
       layers, so the clock-layer share can never reach 100%.
     - minor
     - The clock pins are on TopMetal1 at the south edge next to their root
       buffers.
     - The own clock-layer check (run 011).

Review of the changed plan
--------------------------

These findings were made against the plan and the interface specification
after the RTL freeze. R-7 needed an RTL change, which its failing directed
test asked for. R-8 settled what the bin figure measures, and R-9 corrected
numbers in the documents. The fixes are in the interface specification,
sections "Throughput and ordering" and "Resets".

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R-7
     - A pass of one level-0 bin without a load has its 512 words accepted,
       and the core still needs its start values, product pass, transform,
       last accumulation, peak search, refit and packet before the result
       leaves. A front-end reset in that window sent the core to idle, so the
       pass got no packet and the pass count did not advance, and a reset
       after the update had started left a2 moved. The window had no bound
       while an earlier packet waited on m_axis_tready low, and the aborted
       packet of a pass that a configuration packet had ended was lost the
       same way.
     - serious
     - A pass that has handed back the bank of its last bin runs on to its
       update and packet. Any other started pass has its units stopped in
       the cycle the reset is seen and sends one aborted packet, behind a
       held packet if there is one. A first bin whose load is not applied
       is dropped with its pass. The interface gives the port timing that
       tells the cases apart.
     - ``reset_fe_pass_end``, a new run with a front-end reset in every
       core cycle from a pass's last accepted word until 64 cycles past
       the window, then in trains 32 cycles apart up to the packet, and
       during a stalled result; assertions in pda_control that no history read
       follows the seen reset and that every started pass gets exactly one
       result header.
   * - R-8
     - Passes A and B at level 0 sent back to back at full input rate. B's
       third bin waits for the bank of its first, and the core starts B's
       first bin only after A's last accumulation, peak search, refit and
       packet and B's start values. The first words of B's second and third
       bins arrive about 1,860 core cycles apart, against the 1,450 that
       FIGURE bin_cycles stated, and the workload of one pass never met a
       pass boundary.
     - serious
     - No RTL change. FIGURE bin_cycles is now the longest interval between
       the starts of consecutive bins within a pass at any level, which is
       the bin's processing that the requirements bound. The pass boundary
       is FIGURE pass_cycles, and the interface states the one longer stall
       a pass that a host sees at the port.
     - ``workload``, which sends passes of levels 0, 1 and 2 back to back at
       full input rate and measures every interval.
   * - R-9
     - rst_fe_n released inside the recovery window of the first flop of
       pda_reset_sync: the flop resolves low and s_axis_tready rises at the
       fourth clk_fe edge after the release, not at the third that the
       interface stated. The plan gave 5 core cycles for the history reads
       to stop after a front-end reset and the interface 6, and neither
       came from the RTL.
     - minor
     - Every reset time is worked out from the RTL with one more cycle for
       each synchronizer whose first flop can go metastable, and stands once,
       in the interface's reset timing table, to which the plan refers. The
       80 ns minimum still holds, at twice the longest reaction.
     - ``reset_fe``, ``reset_core`` and ``reset_both``, which check the
       stated windows.

Review of the level-3 change
----------------------------

Release 1.3 makes a configuration packet of level 3 malformed, where earlier
releases take the level as 2. The change's text was reviewed from the
requirements and the change's text alone, by working the cases below
through it. The review ran while the first RTL patch was being written, and
none of its findings changed that patch: L-1, L-2 and L-13 changed the text,
and the rest asked for tests. The rule and its history now stand in the
interface specification, section "Input packets". The tests are the patched
testbench's (section "Release 1.3" of the verification document): the level3
case runs inside ``config``, and the level3_reset case inside the reset runs.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L-1
     - A well-formed packet, then at once a level-3 packet, before the new
       pass's first bin. The change's text said that the ended pass's
       result packet is sent, with no condition, but a pass whose first bin
       the core never started sends none.
     - moderate
     - A malformed packet ends the pass exactly as any configuration packet
       does, so the packet rules of the interface decide. That pass sends
       nothing and its load never takes effect.
     - ``config``, level3 group level3_neighbours, word for word against
       the model.
   * - L-2
     - Level 3 with load 1 and three marked coefficient words, then a
       well-formed load-0 packet and bins. Nothing in the text kept the
       staged coefficients out of the next pass.
     - moderate
     - No field of a malformed packet reaches a later pass. The load bit
       comes from each packet's word 0, so the next well-formed packet
       never applies the staged words.
     - ``config``, level3_alone (load, N = 1, gain 15) and
       level3_neighbours.
   * - L-3
     - Level 3 with load 0 and no pass in progress, then bins.
     - none
     - The bins are discarded and nothing is sent.
     - ``config``, level3_alone.
   * - L-4
     - Level 3 after some bins of a pass of level 0, 1 or 2, between bins
       or cutting a bin short.
     - none
     - One aborted packet with the old pass's level. No packet ever
       carries level 3.
     - ``config``, level3_in_pass (between bins, cutting the second bin,
       cutting the last bin), and the monitor's check on every header's
       level.
   * - L-5
     - A good packet, one whole bin, then level 3 at once. Whether the core
       has started the bin seemed to depend on the clocks' phase.
     - moderate
     - No change. Every bin whose last word was taken is handed over and
       started by the core, so the order at the port decides and the pass
       sends one aborted packet.
     - ``config``, level3_in_pass, whose outcomes do not depend on the
       clocks' phase.
   * - L-6
     - Level 3 as the first packet after a front-end reset, and in the first
       clk_fe cycle after one, also after a reset that cuts a pass.
     - none
     - The word is taken when tready rises, and nothing follows from it. A
       cut pass that the core had started sends its one aborted packet.
     - ``reset_fe`` with the level3_reset case at both points.
   * - L-7
     - Level 3 offered during a core reset and in the first cycle after it.
     - moderate
     - No change. The interface's section "Resets" decides: the front end
       discards every packet in progress or started before it saw the reset.
     - ``reset_core`` and ``reset_both`` with the level3_reset case.
   * - L-8
     - Level 3 followed at once by a well-formed packet with a load.
     - none
     - The good pass runs normally with its own fields.
     - ``config``, level3_neighbours.
   * - L-9
     - Level-3 word 0 without TLAST, followed by another configuration word,
       or by a bin word.
     - none
     - One malformed packet of two words, or one ended by the bin.
     - ``config``, level3_framing.
   * - L-10
     - Level-3 packets of wrong lengths (one, three and five words with a
       load).
     - none
     - Malformed on both counts, with the same outcome.
     - ``config``, level3_framing.
   * - L-11
     - A well-formed load whose coefficient words hold 3 in bits [9:8].
     - none
     - Only word 0's level counts, and the pass runs.
     - ``config``, level3_framing.
   * - L-12
     - Levels 0 to 2 after the change.
     - none
     - Unchanged. The patched generator gives every released vector byte
       for byte, except the config case's results, whose level-3 pass no
       longer runs.
     - Every released run on the patched copy.
   * - L-13
     - A host of release 1.2 that sends level 3 sees its pass missing, with
       no sign why.
     - minor
     - The interface says that a malformed packet gives no sign at the
       ports, and which release changed the level rule.
     - The interface specification, section "Input packets".
   * - L-14
     - The change touches a signed-off block.
     - minor
     - It is an ECO on release 1.2's routed database, with its own sign-off
       configuration, and the reference model changes with the RTL.
     - ``make signoff``, which signs off both releases.
   * - L-15
     - A stored level of 3 inside the core after an upset, now that the
       front end keeps the level as sent.
     - minor
     - No change in release 1.3. The front end hands no descriptor of
       level 3 to the core, but an upset of a stored descriptor can still
       give the units a level of 3. Release 1.6 closes it: every unit takes
       the pass's level register, which maps a first bin's 3 to 0.
     - Release 1.6's forced-upset test (run 041): release 1.5's RTL and
       final netlist fail it with units started at level 3, release 1.6's
       RTL, fix netlist and final netlist pass it.


Review of the 150 MHz grade
---------------------------

The 150 MHz grade is release 1.3's block with clk_core at 6.666 ns, built as
a new layout on release 1.3's outline and pins. Its plan (section "150 MHz
speed grade" of the specification), its limits and its work order were first
reviewed with the requirements and the released project, which gave G-1 to
G-5 below. The budget that answers them was then reviewed on its own, from
the requirements, the plan and the interface specification alone, with no
part in writing it, by working its cases through it (H-1 and H-2). That
review recomputed the derates, the SRAM read, the skew lead that the advance may
take, the butterfly's read-to-write gap, the result port, the crossings at
the 6.6 ns bound and every count of the grade's window table, and found them
sound. Static IR drop at 150 MHz could not be checked from the documents;
the grade's sign-off measures it (0.058% on VDD, run 035).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G-1
     - Useful skew on the SRAMs needs a switch in the released clock stage,
       whose stamp then redoes release 1.2's clock stage.
     - moderate
     - The rule is the digests. The clock stage gained
       FLOW_SRAM_CLOCK_ADVANCE and the floorplan FLOW_PINS_DEF, both unset
       in the releases' settings. Redone with the changed scripts, release
       1.2's clock stage wrote a database byte for byte like the old one, so
       no later stage was redone.
     - ``make signoff`` runs ``release-digests`` (47f6979aa26e and
       a98eb82afbdc), and ``release-digests-fault`` shows it failing on a
       changed DEF.
   * - G-2
     - The utilization check's band of 52% plus or minus 2 points can fail
       on the frozen outline once the grade upsizes.
     - moderate
     - The grade's own checks report its utilization on the frozen outline
       without the band. The die-area goal and the frozen outline hold the
       outline.
     - The grade's own checks: 52.5% without the layout's buffers (run 035).
   * - G-3
     - A wrong name in the grade's SDC, or a timing patch that changes the
       product unit's rounding, would pass a CI that runs only the releases'
       sources.
     - moderate
     - CI runs the grade's bench at 6.666 ns, its flow through placement
       with its own SDC, its floorplan check, equivalence and the early
       sign-off. Mutants and coverage run there once the grade's RTL
       differs from release 1.3's. No RTL patch was needed, so they are
       those of release 1.3.
     - CI. The flow checks failed on a copy of the grade's SDC with
       s_axis_tdat[*] (run 036).
   * - G-4
     - The SRAM read at 6.666 ns comes to -0.142 ns, and the ready input to
       -0.108 to +0.223 ns.
     - minor
     - The budget derives both from the Liberty tables and the measured
       paths. The SRAMs are clocked from higher in their trees. The ready
       input needed no change.
     - The grade's sign-off: every SRAM read and m_axis_tready met, worst
       +0.018 ns on u_hist_1_0's read (run 035).
   * - G-5
     - The interface's windows in core cycles assume the clock ratio of
       1.33. At 1.5 the request comes 3.0 cycles after the last word.
     - minor
     - The interface gives the grade's own windows: aborted up to M - 1,
       normal from M + 4, 8 cycles for a one-bin pass.
     - The bench's reset runs at 6.666 ns (verification document, section
       "150 MHz grade").
   * - H-1
     - The 80 ns reset minimum was given as 12 core cycles at 150 MHz and
       10 at 133 MHz, but 12 x 6.666 ns is 79.992 ns and 10 x 7.518 ns is
       75.2 ns. A bench that counts core cycles would apply too short a
       reset.
     - minor
     - The minimum stays 80 ns, 8 clk_fe cycles. Counted in core cycles it
       is 13 at 150 MHz and 11 at 133 MHz.
     - The bench's reset runs at 6.666 ns (verification document, section
       "150 MHz grade").
   * - H-2
     - In RTL simulation the outcome of a front-end reset changes between
       M + 1.0003 and M + 2.0003 cycles, not M + 1.0 and M + 2.0: a core edge
       that meets the request's rise exactly samples the old value, so a
       fall at M + 2 can still abort the pass.
     - minor
     - The interface gives M + 1.0003 to M + 2.0003, with aborted up to
       M + 1 and normal from M + 3 in RTL simulation.
     - The bench's reset runs at 6.666 ns (verification document, section
       "150 MHz grade").


Review of the spare-cell plan
-----------------------------

The section "Spare cells and metal-only changes" of the specification,
which covers release 1.5 and the metal fix after it, was reviewed once, with
the requirements and the whole plan at hand. The review ran in three
passes, and the first two were cut short. It found these parts sound: about
50 to 55 clusters for the 200 um rule over the 1.7 mm^2 of core outside the
SRAMs, about 2% more clock load for about 100 spare flops, the longer chains
at the 40 ns shift period, resets taken from each spare's own domain, and a
new state bit with an enable or a reset value of 1 inside one cluster. The
ten findings below changed the plan. Where the last column names release
1.5, the fix is part of release 1.5 and its test runs in release 1.5's
sign-off. The rest stay open until the metal fix, whose procedure in the
same section carries them.

.. list-table::
   :header-rows: 1
   :widths: 6 28 8 26 22 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Closed in
   * - S-1
     - The base that a metal fix relies on is not among the released
       digests. A later change to the flow shifts one cell in a rebuild of
       release 1.5. The fix maps its spares on that rebuild and is compared
       with the same rebuild, so it passes while its masks no longer fit
       release 1.5's wafers.
     - serious
     - Release 1.5's final DEF digest joins ``make release-digests``, and
       the fix starts from the rebuild that the digest has checked.
     - ``make signoff`` checks the digest, and its fault target fails on a
       changed copy.
     - release 1.5
   * - S-2
     - Nothing holds the other wiring in place while the fix is routed,
       and the clock trunk least of all, since the router moves
       neighbouring wires whatever their wire type.
     - serious
     - The changed nets are routed in a scratch session with every other
       net held as special wiring, and their wiring is spliced back into
       the base layout.
     - The fix's sign-off shows clock_tree and base_layers kept and gives
       its count of rerouted nets. The own clock-layer check reads 100%.
     - release 1.6 (run 041: 14 nets rerouted, clock_tree and base_layers
       kept, clock layers 100.00%)
   * - S-3
     - A fresh synthesis gives no list of added gates, and its gates
       (NAND3, AOI22, buffers) have no spare of their kind.
     - serious
     - The changed cone is written in the spare kinds alone and applied to
       release 1.5's netlist by a script. Equivalence names a match for
       each spare flop used.
     - The fix's equivalence and RTL checks.
     - release 1.6 (run 041: the mapped netlist proved equal to the patched
       RTL, no spare flop used)
   * - S-4
     - A term added to u_acc's write enable and placed near its load lands
       after the input's one or two hold delay cells. It must meet 0.36 to
       0.48 ns of hold at the fast corner undelayed, and no delay cell is
       spare.
     - moderate
     - Clusters within 200 um of an SRAM pin edge hold two delay cells. A
       gate on an SRAM input goes on the register side of its delay cells.
     - The spare check's count of delay cells per cluster in release 1.5.
       The fix's hold at the fast corner on every changed SRAM input.
     - release 1.5 (delay cells), release 1.6 (no gate of the fix lies on
       an SRAM input, so no new path ends at one; hold at the fast corner
       passes in run 041)
   * - S-5
     - Ordinary flow steps add base-layer cells during a fix. Tie repair
       adds a tie for a 1'b1, a diode displaces fill, and repair after
       routing adds buffers.
     - moderate
     - Each cluster has a tie-high with all its slots free. Diode insertion
       and every repair are off during the fix, an antenna is mended by a
       jump to a higher layer, and the frozen comparison runs right after
       routing.
     - The spare check's rule that a tie-high has no load, in release 1.5.
       The fix's frozen check.
     - release 1.5 (tie-high), release 1.6 (frozen check, run 041: no cell
       added, removed or moved)
   * - S-6
     - The fix's frozen table names no pins and no start. A reroute to
       m_axis_tvalid's pin that reshapes it passes base_layers and
       clock_tree but breaks the drop-in, and a start left at release 1.3's
       DEF fails every cell.
     - moderate
     - pda_eco2 keeps ports, pins, pin_order, outline, base_layers and
       clock_tree against release 1.5's final DEF.
     - The fix's frozen check.
     - release 1.6 (run 041)
   * - S-7
     - Spare flops on the nearest ungated leaf. In band A east every
       register is behind the FFT's clock gate, so the nearest ungated
       leaves are the FFT SRAMs' own leaf buffers or the DOUT capture
       leaves. Eight spare flops there make 9 sinks against the fanout
       limit of 8 and move the launch clock of the worst setup path.
     - moderate
     - Spare flops join their domain's free-running clock after global
       placement and before the tree is built, on roots of their own, and
       get leaves of their own.
     - The spare check reads each flop's leaf. The own skew, insertion and
       clock-layer checks count the spare flops.
     - release 1.5
   * - S-8
     - The tie and cell counts were too low. A cluster ties about 27
       inputs, which three tie cells of 8 each cannot carry.
     - minor
     - Four tie-low cells and one tie-high per cluster, 19 cells in all.
       The review put the total at about 950 cells, 2.5% of the layout's
       cells. The plan's 53 clusters and 82 delay cells make 1,089
       cells, which the build counts too (run 039).
     - The fanout check of the sign-off's electrical group, and the spare
       check's tie rule.
     - release 1.5
   * - S-9
     - The check's rule, every input tied and every output open, fails a
       correct spare flop, whose clock, reset and scan pins are driven and
       whose Q drives the next scan input.
     - minor
     - The rule is stated by kind. On a fix's database the used spares
       come from the fix's script.
     - The spare check on release 1.5, and its run on the damaged copies.
     - release 1.5
   * - S-10
     - The grid leaves out the southeast slot. Over band B east alone the
       lower row of clusters stands 88 um above the slot, and a cell in the
       slot's bottom row is at least 223 um from a cluster.
     - minor
     - Band B east and the southeast slot are gridded as one region.
     - The spare check's largest distance.
     - release 1.5


Findings on release 1.4
-----------------------

Two findings came from reading release 1.4 after its release. Both are
handled in release 1.5.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F-1
     - Sign-off times the standard cells on the open flow's copies of the
       cell Liberty (revision 0.1.3), while synthesis and layout use the
       kit's (0.1.4), 4 to 6% slower per cell. The grade's +0.018 ns of
       setup rests on the faster views, and the flow's own timing of the
       same database reads -0.020 ns.
     - serious
     - Releases 1.3 and 1.4 are timed again on the kit's files in analysis
       configurations of their own, the released ones left as they are.
       Release 1.5 is signed off on the kit's files at every corner, and its
       hand-off models are built from them.
     - Run 038: release 1.3 keeps +0.619 ns, the grade reads -0.007 ns at
       the slow corner (listed open in the README, its fix a later job).
       Run 039: release 1.5 passes at +0.640 ns.
   * - F-2
     - The make variables for the synthesis and layout thread counts named
       two of the tools outside the tools folder.
     - minor
     - They are SYNTH_THREADS and LAYOUT_THREADS, set in the tools' make
       include, and the run records that quote them give the new names.
     - ``make release-digests`` after the rename: releases 1.2 and 1.3 at
       47f6979aa26e and a98eb82afbdc, and release 1.4 at 67b85645d6a9, as
       signed off.


Review of the metal-fix plan
----------------------------

One reviewer read the requirements, the plan's section on the metal-only
fix of a stored level of 3 with the section before it, and the released
specification, interface and pda_control RTL, and worked cases through
them. The plan was fixed as below before any RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M-1
     - A pass of three bins at level 2 whose bin 1 reads 3. Under the first
       rule the core dropped that bin, and the header (drop count 0,
       estimate 1, level 2) matched a pass without an upset although only
       two bins were summed.
     - serious
     - Every unit takes the pass's level register, so a later bin's level
       reaches no unit and the bin runs at the pass's level as sent. Only a
       first bin's level is mapped.
     - The forced-upset test on a middle and a last bin gives the packets
       of the run without the upset (run 041, RTL and both netlists).
   * - M-2
     - A level-2 pass whose first bin flips bit 20 reads 3. Mapping 3 to 2
       gives a header equal to the level sent, which hides the upset.
     - moderate
     - A first bin's 3 opens the pass at level 0. A single upset bit gives
       3 only from 1 or 2, so the header always differs from the level
       sent, and a level-0 pass refits a2 alone.
     - The forced-upset test on a first bin checks the header and the
       coefficients against the model. The hand-made mutants "three as
       two" and "three as one" are caught.
   * - M-3
     - With the mapping written at descriptor capture and the spares after
       the capture flip-flops, the capture registers have another next state
       in the RTL than in the netlist, and equivalence fails after the
       functional sign-off has passed.
     - moderate
     - The RTL maps on the load of the pass's level register, and capture
       is unchanged.
     - CI's mapping and proof on the placed release 1.5 design, and the
       sign-off's equiv and rtl checks on the final layout (run 041).
   * - M-4
     - The clusters nearest the descriptor registers hold clk_fe spare
       flip-flops, so a core state bit taken by distance would cross
       domains unsynchronized.
     - moderate
     - The rule needs no state bit. A state bit, if ever needed, takes a
       clk_core spare flip-flop chosen by its clock net.
     - The fix uses no flip-flop (its list of used spares). Sign-off's
       crossings check passes.
   * - M-5
     - The block is flat, so the descriptor's RTL names do not exist in the
       netlists, and a force released on a cell's output restores the
       stored value at once.
     - moderate
     - The descriptor's flip-flops are found by name in each netlist, the
       force is held until the core has captured the level, and the run
       confirms the capture.
     - The forced-upset test on release 1.6's mapped and final netlists
       and on release 1.5's final netlist. Sign-off's own gate simulation
       renames every net and cannot take a force, so these runs are the
       project's (see the verification summary).
   * - M-6
     - Under the first rule a level-3 last bin went back within about five
       cycles, so a front-end reset 100 cycles after its last word let the
       pass run on where the interface table says it aborts.
     - minor
     - No bin is dropped for its level, so the reset windows stay.
     - The locked bench's reset sweeps pass on the patched copy (run 041).



Review of the grade's re-closure plan
-------------------------------------

One reviewer read the requirements and the whole plan, with its section on
the 150 MHz grade on the kit's current cell Liberty under review, and worked
cases through it. The plan was fixed as below before release 1.7's first
placement.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K-1
     - The 0.2 ns that the ready input's remedy of run 021 should give back
       is not shown. A delay cell that meets fast-corner hold can be slower
       at the slow corner than the pair it replaces, and the spares' clock
       load raises the hold need.
     - serious
     - The remedy is settled cell by cell from run 038's paths before the
       first placement, and the ready's load is cut by a function-preserving
       patch of u_output if it cannot give the margin.
     - Run 044: release 1.4's hold cells sat on the queue's D pins, not on
       the input. Release 1.7's first placement missed by 0.139 ns before
       any hold repair, so the u_output patch was applied, and the next
       placement read +0.209 ns. Flow and sign-off both read +0.065 ns
       after routing. With the trunk drawn whole (run 047) the flow reads
       +0.014 ns and sign-off +0.002 ns, on the ready again.
   * - K-2
     - ``make signoff`` would pass release 1.4 on a cell Liberty that the
       kit has replaced.
     - serious
     - ``make signoff`` also judges release 1.4 on the kit's files, and its
       miss stays listed with run 038's figure.
     - The analysis configuration of run 038 in ``make signoff``, with its
       record and the pending row (run 044). Release 1.7 is signed off
       (run 047), and the README and the releases document call release
       1.4 superseded and not signed off on the kit's current Liberty.
   * - K-3
     - At 6.666 ns against 10 ns the bench clocks are nearly locked, so
       every crossing in a run sees one phase.
     - serious
     - Release 1.7's bench patch starts clk_fe at an offset from the run's
       seed and covers at least three offsets across the core period.
     - Release 1.7's bench patch picks three offsets a third of a core
       cycle apart from each run's seed, sets clk_fe's phase to each before
       a handover-sweep repetition by lengthening one low phase, and fails
       a run whose offsets were not all hit. It passed 12 of 12 runs on
       release 1.7's RTL at three seeds, and failed with the stepping
       turned off (run 045). The return windows take one offset a cycle.
   * - K-4
     - Mutants and coverage would run on different RTL in CI and in
       sign-off.
     - minor
     - Both run on release 1.7's RTL, which differs from release 1.6's by
       the u_output patch.
     - CI's third bench lane and release 1.7's sign-off (runs 044 and 047:
       mutants 28 of 30 and 16 of 20, coverage passes). No mutant was drawn
       in the patched lines.
   * - K-5
     - Run 038 counts three failing endpoints and the plan names two.
     - minor
     - The third is named with its slack and remedy before the first
       placement.
     - m_axis_tready to u_output.pending[3][4] at -0.0057 ns, the same
       remedy as the first (specification, section "Release 1.7: closing
       the grade on the kit's cell Liberty"; run 044).
   * - K-6
     - The 80 ns reset minimum is given as 10 and 12 core cycles.
     - minor
     - 11 cycles at 7.518 ns and 13 at 6.666 ns.
     - Every reset pulse of the patched bench is checked against 80 ns,
       13 core cycles at 6.666 ns, and the check failed on a copy with a
       79.99 ns pulse (run 045).
   * - K-7
     - The new reset cases would never run on release 1.4, which has the
       same reset logic.
     - minor
     - The new cases run once on release 1.4's sources and the result is
       recorded.
     - The patched bench passed its 12 runs on release 1.4's sources, and
       the four new reset logs are line for line release 1.7's (run 045).
       A reset synchronizer with one stage removed fails the new
       single-domain resets and passes the old bench.
   * - K-8
     - Moving the grade's hand-off target to release 1.7 leaves release
       1.4's views unbuilt.
     - minor
     - ``make pda_150-handoff`` keeps writing release 1.4's views, and
       ``make pda_150_spare-handoff`` writes release 1.7's.
     - Release 1.4's views are rebuilt by the release build (run 046).
       ``make pda_150_spare-handoff`` wrote release 1.7's views, its LEF
       holds release 1.3's pins (and the check fails on a moved pin), and
       ``make handoff-compare`` lists 285 of 366 arcs moved from release
       1.4 at the slow corner (run 047; integration notes, section "Release
       1.7").


Findings on release 1.7
-----------------------

These came from reading release 1.7 and run 048's release build after
their release. They are handled before release 1.8.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F-9
     - ``make signoff`` ran its sign-offs one after another, about six
       hours on this machine, and was finished by hand in run 048, where
       two makes raced on one stamp and five sign-offs at once ran out of
       memory.
     - serious
     - Each rebuild, sign-off and hand-off is a target with its real
       prerequisites, run in lanes of one make with pools sized from the
       measured peak of one sign-off and one layout, and a stamp is
       renamed into place.
     - Run 049 (the figures). Run 052 ran the recipe as one command and
       found one missing prerequisite (release 1.3's DEF before the
       sign-offs of releases 1.4 and 1.5), now added; the fixed recipe has
       not yet run whole.
   * - F-10
     - CI took 1,243 s on an idle machine, over its 20-minute aim, with
       release 1.7's function checks and mutants the longest lane.
     - minor
     - Mutants of releases 1.6 and 1.7 run in lanes of their own.
     - Runs 049 and 052: 1,698 s beside the release build before the
       mutants got 6 jobs, and 1,128 s on an idle machine after, with
       release 1.8's bench added.
   * - F-11
     - The flow and the hand-off SDC read release 1.7's ready input 12 ps
       kinder than sign-off, and outputs up to 0.29 ns apart, because the
       layout tool's reading of the port budgets takes another reference
       register and another edge of its arrival.
     - serious
     - The routed stages' timing and the hand-off SDC take the budgets as
       sign-off counts them, and the ECO stage takes them so under a switch
       that only new releases set.
     - Run 050: the ready path reads +0.002 ns as at sign-off, and the
       hand-off SDC gives sign-off's figures. The layout tool's own delay
       calculation still leaves 4 to 30 ps on some port paths (listed open).
   * - F-12
     - The README had grown to 13.7 kB with 16 open items.
     - minor
     - It is a short page, and its open items point to the documents.
     - The README of run 052's commit.
   * - F-13
     - The pending row of release 1.4 on the kit's Liberty still waited on
       release 1.7's sign-off.
     - minor
     - The row says what stands now.
     - signoff/pending.
   * - F-14
     - Release 1.7's hand-off views were not rebuilt in run 048.
     - minor
     - The release build writes every hand-off and runs the pin check, the
       timing compare and the SRAM hold reports.
     - Run 052: every hand-off written and read back, with the SRAM hold
       reports and their fault, the pin check and the timing compare.
   * - F-15
     - The nets into the ten unit clock gates and the tap nets lie above the
       last buffer level, but the clock stage gave the trunk's rule only to
       nets whose loads were all buffers, and the own clock-layer check
       measured the same set: its 100.00% for releases 1.6 and 1.7 did not
       show that the grade's rule holds.
     - serious
     - A net is at the last buffer level only when its loads are the clock
       pins of registers and SRAMs; the rule, the trunk stage and the check
       take every other clock net. Releases 1.6 and 1.7 are laid out again,
       release 1.6 as a layout of its own.
     - Run 054: the check fails on a copy with one net into a gate at
       minimum width on Metal2 and Metal3. Run 056: with the TopMetal1 ribs
       off the tracks at the rule's width and the kit's spacing, the trunk
       stage draws every rule net of both releases, the check reads 100.00%
       (314 and 290 nets), and both layouts pass the sign-off command.
   * - F-16
     - The two middle SRAMs of each column stood back to back with no space
       between them. The SRAM's NWell and Metal2 reach its outline, so on
       the layouts of commit ecd4e7e the kit's main deck marks NW.b (8
       markers) and M2.b (2,068) along the shared edge at y = 638.82 um.
       Sign-off counts no marker inside a black box's outline, and that
       edge lies inside both SRAMs, so its drc passed them.
     - serious
     - The lower middle row stands one row (3.78 um) below the upper one.
       The floorplan check holds the gap, and the own check macro_gaps runs
       the kit's main deck and extra rules on the space between every two
       SRAMs within 20 um (signoff/pending names the sign-off's blind
       spot).
     - Run 058: the check fails on the layouts of commit ecd4e7e (M2.b
       2,068, NW.b 8) and on a copy of the new GDS with the middle SRAMs
       moved together, the floorplan check fails on a placed copy with
       them abutting, and both new layouts pass both checks.


Review of the power-recovery plan
---------------------------------

The plan's section on the power recovery of the 133 MHz block was reviewed
with the requirements and the whole plan at hand, by working cases through
it. The plan was fixed as below before release 1.8's first placement. Run
051 covers P-5 and gives the figures that the other rows start from. The
rest are covered by runs still to come.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P-1
     - A level-0 bin takes 1,317 cycles and the CORDIC and the product work
       about 291 of them, so a bank there has its enable low in about 78%
       of all cycles and a rule on that duty gates it, although those are
       the cycles in which the unit's gate is already closed. The new gate
       saves only the fill cycles and adds a clock pin and a tree level.
     - serious
     - The duty is counted over the cycles in which the unit's gate is
       open.
     - Run 051 lists the candidate banks with that duty (specification,
       section "Release 1.8: power recovery of the 133 MHz block").
       u_product's active_d3 is low in 66% of its gate's open cycles and in
       94% of all cycles. Release 1.8's RTL gates the 13 banks of that list
       and no other (run 053). To come: each gate's measured gain after the
       tree.
   * - P-2
     - Release 1.5 keeps its spare flip-flops free of dont_touch because
       the tree builder refuses a dont_touch sink, and a spare gate's clock
       pin is such a sink.
     - serious
     - The gates stay free of dont_touch, and every script that removes or
       resizes cells, the sizing for power included, passes them over by
       name.
     - To come: the spare check on release 1.8's final database, which
       finds each gate with its kind, place and connections.
   * - P-3
     - Every spare flip-flop of releases 1.5, 1.6 and 1.7 runs on the
       free-running clock, which is exactly the planned damaged copy. A new
       spare rule for every configuration fails those releases, and a rule
       that takes both forms proves nothing.
     - serious
     - Each configuration names its spare rule. ``pda_lp`` and later fixes
       on it use the gated rule, and the three earlier configurations keep
       release 1.5's rule and damaged copies.
     - To come: the spare check and its damaged copies on all four
       configurations in the release build.
   * - P-4
     - At about 17 uW a flip-flop with its leaves, one gate over the central
       channel's spares (about 33) costs about 0.57 mW when a one-bit metal
       fix wakes it, and an ECO keeps its base's power goal.
     - serious
     - Groups of at most 8 flip-flops (about 0.14 mW woken), and release
       1.8 aims one woken group below the goal, at about 30.76 mW.
     - Run 051 measures 16.3 uW a flip-flop with its leaves, roots and
       padding, 0.13 mW for a group of 8, and 0.42 mW for the channel's 26
       clk_core spares. To come: the power figure of release 1.8's
       sign-off, and the woken-gate trial's power.
   * - P-5
     - Release 1.3's 32.52 mW was read on the older cell Liberty (0.1.3)
       and release 1.6's 34.36 mW on the kit's files, and release 1.4's
       power rose by 0.33 mW between the two (run 038). So the spares'
       share is not known, and a breakdown by unit cannot show it, since the
       spares sit at the top level.
     - serious
     - Release 1.6's breakdown has a row for the spares (the spare_*
       instances, and every tree buffer and net that reaches only spare
       clock pins, found by query), with ``pda_eco2``'s power settings.
     - Run 051: the groups sum to sign-off's 34.364 mW, and the spares take
       1.72 mW, 1.12 mW of it in the 65 tree cells that reach only spare
       clock pins (specification, section "Release 1.8: power recovery of
       the 133 MHz block").
   * - P-6
     - At placement no tree stands, and the spares' cost is mostly their
       leaves and padding. Release 1.6's activity has no entry for a new
       gated clock net.
     - minor
     - Gains are measured once the tree stands, with activity simulated on
       the netlist that is measured.
     - To come: each remedy's run record. Run 051's gains are estimates on
       release 1.6's tree and are given as such.
   * - P-7
     - One woken gate of about fourteen, judged on skew alone, leaves the
       others and the hold of a woken group unseen.
     - minor
     - Every spare gate is timed with its enable at 1 by case analysis,
       with insertion, skew and fast-corner hold, beside the one scratch
       trial.
     - To come: that report in the trial's run record, for the 16 gates
       that release 1.5's clusters give.
   * - P-8
     - A later fix that adds a term to a gated bank's enable lands on the
       gating check, and with its slack near 0, one spare cell and a detour
       of up to 200 um fail it.
     - minor
     - Gating checks keep the same +0.3 ns as data paths.
     - Each bank gate's enable comes from registers through a few gates,
       with no adder, SRAM output or multiplier on it, and the queue's takes
       m_axis_tready through an AND and an OR (specification, section
       "Release 1.8: power recovery of the 133 MHz block", run 053). To
       come: sign-off's gating slack and the flow's report of the bank
       gates. The output queue's gate is the one to watch.
   * - P-9
     - Sign-off's equivalence compares release 1.8's netlist with its own
       RTL, and only the locked bench compares that RTL with release 1.6's.
       A gate enabled by the load condition alone could drop a clear applied
       as data and go unseen.
     - minor
     - The gate's enable is the register's full enable, and the patch is
       proved against release 1.6's RTL by the equivalence checker with
       each gate taken as its enable, or else by a bench assertion on each
       gated bank.
     - Run 053: a bench check for each of the 13 bank gates, bound into
       its unit, holds the gate open in exactly the cycles in which release
       1.6's RTL loads the bank, and every check sees its bank load in the
       twelve runs (``make pda_lp-bank-gates``). The bin count's gate
       without its clear term fails its check in all twelve runs, and so
       does the queue's gate opened for the last word, which the bench
       alone passes (``make pda_lp-bank-gates-fault``), and sign-off's
       faults check passes on the first. The equivalence checker was not
       tried on the patch.
