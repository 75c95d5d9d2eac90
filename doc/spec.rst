Phase-difference autofocus block: specification
===============================================

The block ``pda`` estimates the residual phase error of a SAR azimuth history
by phase-difference autofocus. The host sends corner-turned histories of
selected range bins, 512 pulses each, on a 32-bit AXI4-Stream at 100 MHz
(``clk_fe``). The block returns the quadratic, cubic and quartic phase
coefficients a2, a3 and a4 on a 32-bit AXI4-Stream at 133 MHz (``clk_core``).
It is built flat in IHP SG13G2 with seven two-port 256x32 SRAMs
(RM_IHPSG13_2P_256x32_c2_bm_bist).

This document is the plan of the block. The port-level behaviour, the packet
formats and the resets are in the interface specification, and the
chip-level rules in the integration notes.


Operation
---------

A pass is one configuration packet followed by N range bins (N from 1 to 256).
The packet sets N, the pass level (0, 1 or 2), a gain shift, and may load the
coefficients. Every bin of the pass is corrected by the current coefficients,
turned into phase-difference products, transformed and summed in power. At
the end of the pass we find the peak of each summed spectrum, refine it by
interpolation, and update the coefficients. A result packet leaves after
every pass.

The phase polynomial is

.. math::

   \phi(t) = a_2 t^2 + a_3 t^3 + a_4 t^4, \qquad t = n - 256,

with n the pulse index (0 to 511) of the bin. Phases are in turns.

At level L the bin is cut into S = 2^L sub-apertures of 2D pulses, with
D = 256 / 2^L. Inside sub-aperture s the pulses n1 = 2Ds + k and n2 = n1 + D
form the pair k (k from 0 to D - 1). The product of a pair is

.. math::

   p_k = x_{n1}\, \overline{x_{n2}}\; e^{\,j 2\pi\, \psi_k},
   \qquad \psi_k = \phi(t_2) - \phi(t_1),

which removes the current estimate from the pair's phase difference. A
residual quadratic error turns p into a tone. The D products of a
sub-aperture are tapered by a Hann window and transformed by a D-point FFT,
whose peak gives the tone's frequency and so the residual second derivative
of the phase at the sub-aperture's centre.

* Level 0 (one 256-point spectrum) updates a2.
* Level 1 (two 128-point spectra) updates a2, a3 and a4 from the two local
  estimates, on the condition that the level-0 estimate stays unchanged.
* Level 2 (four 64-point spectra) fits a2, a3 and a4 to the four local
  estimates by least squares.

A quartic error leaks into a2 at level 0. Two local estimates cannot tell a2
from a4, so level 1 holds the curvature that level 0 has just fitted over the
whole aperture, and splits what is left between a2 and a4. Level 2 then
refits all three by least squares. The host re-sends the same
bins for each level, since the block holds only two bins of history.


Units
-----

================  =========  ====================================================
Unit              Clock      Job
================  =========  ====================================================
pda_ingest        clk_fe     input stream, packet checks, history writes,
                             descriptors, front-end side of the bank handshake
pda_control       clk_core   pass and bin sequencing, core side of the handshake
pda_product       clk_core   history reads, phase accumulators, conjugate
                             product, gain, Hann taper, FFT frame writes
pda_cordic        clk_core   pipelined rotation, one sample a cycle
pda_fft           clk_core   butterfly engine, twiddle ROM, bank steering of
                             the two FFT SRAMs for every user
pda_accum         clk_core   power, read-modify-write sums in u_acc, peak
                             tracking
pda_peak          clk_core   neighbour reads, parabolic interpolation with a
                             sequential divider, window bias correction
pda_refit         clk_core   coefficient registers, update, accumulator start
                             values
pda_output        clk_core   result packet and output stream
pda_sram_2p       both       SRAM wrapper (BIST off, DOUT register)
pda_clock_gate    both       sg13g2_slgcp_1 with scan_en on SCE
pda_sync          both       two-flop synchronizer
pda_reset_sync    both       asynchronous assert, synchronous release, test bypass
================  =========  ====================================================

The datapath width W (parameter DATA_WIDTH, 12 to 16) sets the product, CORDIC,
FFT and squarer widths. Samples and history words stay 16 + 16 bits.


Memories
--------

===============  ================  ====================  ==================  ===========================
Role             Instance          Port A (write)        Port B (read)       Word
===============  ================  ====================  ==================  ===========================
history b, half  u_hist_b_h        clk_fe, pda_ingest    clk_core, product   I in [15:0], Q in [31:16]
FFT bank         u_fft_0, u_fft_1  clk_core, pda_fft     clk_core, pda_fft   re in [W-1:0],
                                                                             im in [16+W-1:16]
accumulator      u_acc             clk_core, pda_accum   clk_core, accum     32-bit power sum
===============  ================  ====================  ==================  ===========================

Every SRAM sits behind pda_sram_2p, which ties the BIST inputs off, A_DLY and
B_DLY to 1 and the bit masks to ones, and registers B_DOUT. A read issued in
cycle c (address at the macro in c) is in the wrapper's output register after
the edge that ends cycle c + 1. The macro has no conflict handling, so the two
ports never address the same word in one cycle. The design avoids it by
construction, and assertions in the RTL check it in every simulation.

History half h of bank b holds pulses 256h to 256h + 255 at address n mod 256.
FFT frame address a (0 to 255) lies in bank parity(a) (XOR of the eight bits),
at word {frame, a[7:1]}, so the two operands of every butterfly lie in
different banks. The frame bit alternates by processed bin, so that the product
pass writes one frame while the accumulation reads the other.


Datapath arithmetic
-------------------

The reference model implements exactly what follows, and the RTL must match it
bit for bit. ``>>>`` is an arithmetic shift right (floor), ``sat`` clamps to
the stated range, and all other operations are exact integer arithmetic.

Coefficients
  a2, a3 and a4 are signed 32-bit integers in units of 2^-40, 2^-48 and
  2^-56 turns per pulse^2, ^3 and ^4. Inside the core the phase is an
  integer modulo 2^56 in units of 2^-56 turns, so that

  phi(t) = (a2 * 2^16) * t^2 + (a3 * 2^8) * t^3 + a4 * t^4  (mod 2^56)

  is exact.

Phase accumulators
  For pair k of sub-aperture s, t1 = 2Ds + k - 256 and t2 = t1 + D, and
  psi_k = phi(t2) - phi(t1) mod 2^56. psi is a cubic in k, produced by forward
  differences: with the start values psi_0, d1_0, d2_0 and d3 of the
  sub-aperture, each step does, from the old values,
  psi += d1, d1 += d2, d2 += d3 (all mod 2^56). The start values are the
  differences F(t2) - F(t1) of the forward differences of phi at k = 0:

  * F0(t) = phi(t)
  * F1(t) = A(2t + 1) + B(3t^2 + 3t + 1) + C(4t^3 + 6t^2 + 4t + 1)
  * F2(t) = 2A + B(6t + 6) + C(12t^2 + 24t + 14)
  * F3(t) = 6B + C(24t + 36)

  with A = a2 * 2^16, B = a3 * 2^8, C = a4, all mod 2^56. The rotation angle
  of pair k is theta_k = psi_k[55:56-(W+2)], W + 2 bits in units of
  2^-(W+2) turns.

Conjugate product and gain
  With x1 = I1 + jQ1 (pulse n1) and x2 = I2 + jQ2 (pulse n2):
  pr = I1*I2 + Q1*Q2 and pi = Q1*I2 - I1*Q2. With the pass's gain shift g
  (0 to 15), ur = sat(pr * 2^g, -2^31, 2^31 - 1), likewise ui, and
  vr = ur >>> (34 - W), vi = ui >>> (34 - W). The extra bit of headroom keeps
  the CORDIC gain (1.647) and the FFT inside W bits without saturation.

CORDIC
  Rotation of (vr, vi) by theta. The two top bits q of theta rotate by
  q * 90 degrees exactly: q = 0 keeps (x, y), 1 gives (-y, x), 2 gives
  (-x, -y), 3 gives (y, -x). The remaining W bits form z, an angle in units
  of 2^-(W+2) turns in [0, 90) degrees, held as a signed (W + 2)-bit number.
  Then for i = 0 to W - 1, with d = +1 when z >= 0 and -1 otherwise:
  x' = x - d * (y >>> i), y' = y + d * (x >>> i), z' = z - d * ATAN[i].
  x and y are W-bit signed (no overflow is possible, see above). ATAN[i] is
  ATAN18[i] >>> (16 - W), with ATAN18[i] = floor(atan(2^-i) / (2 pi) * 2^18 + 0.5).
  The gain is not corrected, since it is the same for every sample.

Hann taper
  Pair k of a level-L sub-aperture is multiplied by HANN[k * 2^L], with
  HANN[i] = HANN16[i] >>> (16 - W) and
  HANN16[i] = min(floor(32768 * sin^2(pi i / 256) + 0.5), 32767), i = 0 to 255.
  cr = (xr * HANN[.]) >>> (W - 1), ci likewise. The taper is what makes the
  interpolation below accurate.

Frame order
  The tapered product of pair k of sub-aperture s goes to frame address
  j = s * D + k.

FFT
  In place, radix 2, decimation in frequency, butterflies in natural order.
  Stage st (0 to 7) has span h = 128 >> st. Butterfly b (0 to 127) takes the
  addresses a = ((b >> log2 h) << (log2 h + 1)) | (b & (h - 1)) and a + h, and
  the twiddle exponent e = (b & (h - 1)) << st. With operands A and B:

  * A' = ((Ar + Br) >>> 1, (Ai + Bi) >>> 1)
  * dr = Ar - Br, di = Ai - Bi (W + 1 bits)
  * B' = ((dr*Cr - di*Ci) >>> W, (dr*Ci + di*Cr) >>> W)

  with the twiddle Cr = TWR[e], Ci = TWI[e], TWR[e] = TWR16[e] >>> (16 - W),
  TWR16[e] = min(floor(32768 cos(2 pi e / 256) + 0.5), 32767),
  TWI16[e] = floor(-32768 sin(2 pi e / 256) + 0.5) (no clamp is needed:
  -32768 fits). Each stage halves the values, so nothing overflows.
  Level L skips the stages below L, which leaves S independent D-point
  transforms. Bin f of sub-aperture s then lies at frame address
  s * D + bitrev(f), the bit reversal over log2 D bits.

Power and sums
  P = (re^2 + im^2) >> (2W - 24). The first bin accumulated in a pass writes
  P into u_acc at its frame address; later bins write
  min(sum + P, 2^32 - 1). A full-scale pass of 256 bins therefore fits. With
  the product's extra headroom bit and the taper's coherent gain of one half,
  abs(re) and abs(im) stay below 0.3 * 2^(W-1) after the transform, so a pass of
  256 bins reaches at most about 2^27 and the saturation is a guard that no
  input reaches.

Peak
  During every accumulation the largest new sum of each sub-aperture and its
  frame address are tracked; a tie keeps the lower address. Because a
  dropped bin changes no sum, the peak from the pass's last accumulation is
  the peak of the final sums. At the end of the pass, for each sub-aperture,
  the bin f of the peak gives the neighbours f - 1 and f + 1 (mod D), whose
  sums P-, P+ are read with P0 from u_acc. Then

  * num = P+ - P-, den = 2 * (2 * P0 - P+ - P-)
  * p = 0 if den = 0, else sign(num) * min(floor(abs(num) * 4096 / den), 2047)
  * with m = abs(p), i = m >> 8 and r = m & 255:
    dq = DTAB[i] + (((DTAB[i + 1] - DTAB[i]) * r) >> 8), with the sign of p
  * fs = f if f < D / 2, else f - D
  * df = fs * 4096 + dq, the tone's frequency in units of 2^-12 bins.

  DTAB = {0, 495, 912, 1235, 1482, 1673, 1824, 1947, 2048} inverts the
  parabolic estimate on power for a Hann-windowed tone, at p = i / 16. It
  was computed from the Hann kernel abs(sinc(x) / (1 - x^2)), and the
  reference model holds the computation.

Refit
  Each updated coefficient is
  a_i' = sat(a_i + ((sum over s of K[L][i][s] * df_s) >>> 16), -2^31, 2^31 - 1)
  with the constants below; a coefficient with no row is kept. Level 0 fits
  a2 alone, level 1 solves its two estimates together with the condition
  that the level-0 estimate stays zero, and level 2 is a least-squares fit of
  three coefficients to four estimates. Each sub-aperture's moments are
  Hann-weighted, and the reference model holds the computation.

  ======  ====  ================================================================
  Level   a_i   K[L][i][s], s = 0 to S - 1
  ======  ====  ================================================================
  0       a2    -134217728
  1       a2    191049166, 191049166
  1       a3    178956971, -178956971
  1       a4    -274481554, -274481554
  2       a2    149787797, -1223529621, -1223529621, 149787797
  2       a3    429496730, 143165577, -143165577, -429496730
  2       a4    -357913941, 357913941, 357913941, -357913941
  ======  ====  ================================================================

  A pass with no accumulated bin, or an aborted one, changes no coefficient.
  The three coefficients change in one cycle.


Pipeline and cycle budget
-------------------------

=====================================================  ================================
Step of a level-0 bin                                  Cycles
=====================================================  ================================
product pass: one pair a cycle, rotated, tapered,      256 + about 35 of latency
written to the FFT frame
FFT: 8 stages of 128 butterflies, back to back         1,024 + 8
accumulation of the previous bin, during the product   0 extra
pass
total, start to start of consecutive bins              about 1,330, limit 1,450
=====================================================  ================================

At level 0 both halves of the bank are read at one address each cycle. At
levels 1 and 2 both pulses of a pair lie in one macro, so each macro is read
every cycle, alternating between the two addresses of a pair, the first word
is held for a cycle, and the two macros' pairs enter the product in turn.
Two accumulator sets take turns, one for each macro, and the product pass
stays at 256 cycles. At level 2 each macro serves two sub-apertures one after
the other, and its accumulator set is reloaded from the next sub-aperture's
start values. Levels 1 and 2 skip FFT stages and take about 1,200 and 1,070
cycles.

The butterfly's path from SRAM read to write-back is 8 core cycles: read
address register, SRAM access, DOUT register, operand steering with the
twiddle lookup, add and subtract, two stages of the twiddle multiply with
scaling, and result steering into the write registers. Stage st + 1 reads a
word at least 56 cycles after stage st wrote it (stage 0 writes address 64 at
cycle 72, stage 1 reads it at cycle 128), so the stages run back to back.

A pass starts with the start-value computation (about 150 cycles) and ends
with the last accumulation (256), the neighbour reads and interpolation, the
refit and the result packet (about 120). FIGURE bin_cycles is measured from
the start of one bin's product pass to the next within a pass, so this
overhead falls outside it. It lies between the start of a pass's last bin and
the start of the next pass's first bin, which FIGURE pass_cycles measures.


Clocks, resets and modes
------------------------

========  ==============  ===================================================
Clock     Period          Sinks
========  ==============  ===================================================
clk_core  7.518 ns        core units, port B of the history SRAMs, both ports
                          of the FFT and accumulator SRAMs
clk_fe    10.0 ns         pda_ingest, port A of the history SRAMs
========  ==============  ===================================================

The clocks are asynchronous. In scan shift both run at 40 ns. The modes are
``func`` (scan_en = 0, test_mode = 0) and ``shift`` (scan_en = 1,
test_mode = 1).

rst_core_n and rst_fe_n are active low, asserted asynchronously and released
through pda_reset_sync in their own domain. Each is also synchronized into
the other domain as data. The resets' effects and minimum lengths are in the
interface specification.

The history banks carry the crossing. A bank is written only while the front
end owns it and read only while the core owns it. Ownership passes by a
four-phase handshake per bank (req from the front end, ack from the core),
through two-flop synchronizers. Each bank has a descriptor in front-end
registers without reset, written only while the front end owns the bank and
stable while the core owns it. The core samples it only after its
synchronized request (a qualified crossing). No multi-bit value crosses
through a synchronizer.

Each datapath unit has its own clock gate, enabled while the unit works, with
scan_en on SCE. Every flop is scan-replaced after the floorplan and stitched
by placement into 8 chains: 0 to 6 on clk_core, 7 on clk_fe. No chain ends on
a synchronizer's first stage. Once the clock tree stands, each chain keeps its
flops and ends but takes them leaf by leaf, so that most scan links join two
flops of one leaf buffer and need no hold delay in shift.

Every constant input has a tie cell near it, one for at most eight pins
within a square of 40 um: the RESET_B pins of the flops without a reset, the
SRAMs' BIST, mask, delay and read-port data pins, and a few constant
registers.


Floorplan
---------

The die is the outline that the chip sees. It is a 3:2 rectangle, sized so
that standard cells and SRAMs fill 52% of the core at the first placement after
scan insertion, and it was fixed with the frozen netlist. At DATA_WIDTH 12 the
synthesized logic holds 492,065 um^2 of cells, scan replacement adds 75,914
um^2 (each flop's scan twin is larger), and the seven SRAMs take 673,866 um^2,
1,241,845 um^2 in all. Over 0.52 that asks for a core of 2,388,163 um^2.

The core margins are 10.08 um at the west and east edges (21 sites, and 21
tracks of 0.48 um) and 11.34 um at the south and north edges (3 rows, and 27
tracks of 0.42 um), so the die is 20.16 um wider and 22.68 um taller than the
core. A die of height H and width 1.5 H then needs
(1.5 H - 20.16)(H - 22.68) = 2,388,163 um^2, which gives H = 1,279.9 um, or
338.6 rows. The die height is a whole number of rows and its width a whole
number of sites:

=========  ===========================  ===========  ===========  ===========
Rows       Die, width x height (um)     Die (mm^2)   Core (mm^2)  Utilization
=========  ===========================  ===========  ===========  ===========
337        1,910.88 x 1,273.86          2.434        2.366        52.5%
338        1,916.64 x 1,277.64          2.449        2.380        52.2%
339        1,921.92 x 1,281.42          2.463        2.394        51.9%
=========  ===========================  ===========  ===========  ===========

The specification's goal for the die is 2.44 to 2.46 mm^2, which only 338 rows
meet. The die is 3,993 sites wide, 0.18 um wider than 3:2, and the core is
1,896.48 x 1,254.96 um (3,951 sites by 332 rows). The floorplan stage still
counts the netlist's area and writes the utilization it reaches in this core
to its report.

The SRAMs (702.83 x 136.97 um, pins on one long edge) stand in two columns of
four rows, with their pin edges facing the two logic bands.

===================  ===========  ===========  ===========  =========
Row, north to south  West column  East column  Orientation  Pins face
===================  ===========  ===========  ===========  =========
north edge           u_hist_0_0   u_fft_0      R0           band A
upper middle         u_hist_0_1   u_fft_1      MX           band A
lower middle         u_hist_1_0   u_acc        R0           band B
south edge           u_hist_1_1   (logic)      MX           band B
===================  ===========  ===========  ===========  =========

The two columns leave 1,896.48 - 2 x 702.83 = 490.82 um of the core width.
The west strip holds only the front end, at about 30% density, and the central
channel the product unit, the CORDIC and control at about 47%, so the strip
gets 16% of it, snapped down to whole sites (78.24 um), and the channel the
rest (412.58 um). The east column is flush with the east core edge. The
upper middle row stands at mid-height, 166 rows above the core's south edge,
and the lower middle row one row (3.78 um) below it, with no cell between
them: the SRAM's NWell and Metal2 reach its outline, so two SRAMs that abut
break the kit's NWell space (0.62 um, and 1.8 um of PWell between NWells of
different nets) and Metal2 space (0.21 um). Sign-off reads an SRAM as a black
box and cannot judge two of them against each other, so the own check
macro_gaps runs the kit's main deck and extra rules on that space (section
"Sign-off"). Each SRAM has a 10 um halo, which also leaves room for the one or two hold delay
cells that each of its about 364 driven inputs needs (see below).

The input stream's pins are on the west edge at mid-height, next to the front
end; the result stream's pins are on the east edge beside the accumulator,
peak and refit logic in band B east. Both clocks enter on the south edge within
100 um of the southwest corner, on TopMetal1 next to their root buffers, so
that the whole root net can stay on the trunk layers. The resets, scan ports
and test_mode are on the south edge.

Power grid
  Metal1 rails under every row join vertical TopMetal1 straps (4 um wide at a
  75.6 um pitch), which are the block's supply pins. Over each SRAM, Metal5
  straps (2 um at a 20 um pitch) cross the macro's Metal4 supply pins
  (VDD!, VDDARRAY! joined to VDD, and VSS!) and join the TopMetal1 straps. In
  the logic, Metal5 straps would run parallel to the Metal1 rails and could
  not join them, so the rails are tied straight to TopMetal1 there. Signals
  use Metal1 to Metal5, clock trunks also TopMetal1, and TopMetal2 belongs to
  the chip.

Clock tree
  Both clocks enter at the southwest corner while the farthest sinks are
  about 3,100 um of wire away. clk_core runs as a trunk on TopMetal1 (vertical)
  and Metal5 (horizontal) at twice minimum width (3.28 um and 0.40 um) from
  the corner to the centre of the central channel, and from there to a tap in
  each band half and in the channel. Every clock net above the last buffer
  level stays on those two layers. A net is at the last buffer level only
  when its loads are the clock pins of registers and SRAMs, so the tap nets
  and the nets into the unit clock gates lie above it, as do the upper levels
  of the trees below the gates; the gates' clock pins keep their stubs on the
  lower layers, as buffers' inputs do. Below the taps an ordinary tree, with at
  most 8 loads a buffer (the kit's fanout limit binds clocks too), reaches the
  registers. clk_fe has its own small tree over the west column and strip.

  The trunk is drawn by the flow before any signal is routed, not left to
  the router. Each net above the last buffer level gets one Metal5 spine, and
  each of its pins a via stack up from Metal1, a short Metal5 stub and a
  TopMetal1 rib to the spine. A stack stands where a Metal2 and a Metal3 track
  cross over the pin. A clock gate's clock input, 0.44 um high against the
  Metal3 pitch of 0.42 um less the first via's enclosure, has no such
  crossing, so its stack stands on a Metal2 track at the height of the pin's
  middle, between two Metal3 tracks. Stubs and ribs keep the rule's spacing
  (the kit's 1.64 um on TopMetal1, 0.24 um on Metal5) from the supply straps,
  the SRAMs' Metal5 straps and each other. Ribs stand off the TopMetal1
  tracks, on a grid of a quarter of the least distance between two ribs'
  centres (4.92 um), so that two ribs can stand at that distance; on the
  tracks (2.28 um) they would stand three tracks apart. The ribs of one net
  overlap, but keep their pads' TopVia1 cuts and Metal5 apart, and two pads
  on one rib closer than two cuts may stand are joined into one. A pin's
  pad keeps the rule's spacing from its own stub's step to another Metal5
  row, or touches it. A load's stub is held to half of the antenna rule's
  Metal5 allowance on its gate. While the router works, the drawn nets are
  held as special wiring so that it never narrows or moves them, and they are
  ordinary routed wiring in the final layout. Buffers that balance a gated
  tree against the free ones stand 24 um apart along the trunk, so that each
  hop between them is a trunk wire of its own. The trees are balanced first on
  estimated wiring and then again on the drawn trunk, extracted, since the
  estimates read the long trunk nets far slower than the wide drawn wire.
  On the drawn trunk a tree more than 0.07 ns after its clock's latest
  unpadded tree loses a padding buffer, and a tree before it gains one only
  where the step that its last change made (at least 0.14 ns) leaves it no
  more than 0.07 ns after; the insertion delay binds where the skew has
  room, so a tree whose step overshoots stays early.

  Each SRAM clock pin is driven from its own leaf buffer at the depth of the
  registers, not from a trunk tap. That buffer is fed from the input of the
  nearest leaf whose net is still under the fanout limit, so that no branch
  gets a buffer level more than the others. Where every leaf's input is full,
  the pin joins the registers of the nearest leaf with room. A tap is reached about 0.9 ns after the
  clock pin while registers behind a clock gate and three buffer levels see
  the edge at about 2.2 ns, so SRAMs on the taps would spread the arrivals by
  1.3 ns against the 0.6 ns skew limit. The cost is hold delay on the SRAM
  inputs: address and data hold is 0.9 to 1.1 ns at the slow corner and 0.36
  to 0.48 ns at the fast one, which takes one or two delay cells on each of the
  about 364 driven inputs.

Corners and derates
  Every mode is timed at three corners. The grade's 6% end of life comes on
  top of the 5% on-chip variation on every late cell delay at every corner,
  so setup is timed aged wherever it is timed. Early delays take the
  variation alone, because ageing only slows the cells and hold is worst on
  new silicon. Routed timing, in the flow and at sign-off, takes one
  extraction of the layout with the kit's nominal rules and scales its
  capacitance for each corner.

  ========  ===========================  ==========  =========  ===========  ===============
  Corner    Views                        Late cell   Late wire  Early        Wire capacitance
  ========  ===========================  ==========  =========  ===========  ===============
  slow      1.08 V, 125 C                1.113       1.05       0.95         nominal + 12%
  typical   1.20 V, 25 C                 1.113       1.05       0.95         nominal
  fast      1.32 V, -40 C (SRAM -55 C)   1.113       1.05       0.95         nominal - 12%
  ========  ===========================  ==========  =========  ===========  ===============

Margins
  At the slow corner an SRAM's clock-to-output is 5.40 ns, and 6.01 ns with
  the 5% OCV and the 6% end-of-life derate (1.113 in all). After the 0.25 ns
  uncertainty, the capture flop's setup and the clock OCV on the unshared
  branch, about 0.7 ns of the 7.518 ns period is left, so no logic stands
  between an SRAM's DOUT and its register, which is placed at the pin edge.


150 MHz speed grade
-------------------

The speed grade ``pda_150`` is release 1.3's block with clk_core at 6.666 ns
(150 MHz). It is a drop-in for release 1.3. The outline (1,916.64 x 1,277.64
um), pins and pin order, supply straps, port budgets in ns, clk_fe at 10.0 ns
and scan shift at 40 ns stay as they are, and so do the function and every
cycle count of the pipeline seen at the ports. Windows that the interface
states in core cycles but that start from a clk_fe time move with the clock
ratio. The grade's constraints differ from the
released ones only in the clk_core period and in the bound on the crossings
and reset inputs, 6.6 ns instead of 7.5 ns, which keeps it within one core
period. Its layout is new, on the frozen outline. The clock ratio becomes 1.5
instead of 1.33, which moves the reset and handover windows that the
interface specification counts in core cycles. Its section "Resets" gives the
grade's windows.

We derive the budget as for 133 MHz (section "Floorplan", item "Margins"),
from the kit's slow Liberty and from release 1.2's sign-off at 7.518 ns
(run 027's layout, which release 1.3 keeps on these paths). On one layout,
every path between clk_core registers loses exactly 7.518 - 6.666 = 0.852 ns,
and so does the ready input, whose 3.0 ns are counted from the clock edge.
The figures at 6.666 ns below are estimates of where the grade starts,
before synthesis and repair work to the new period. The grade's sign-off
figures close the section. The grade's sign-off paths on each SRAM read and on m_axis_tready
are the test (design review, G-4).

==================================================  ========  ========  ==============================
Path, setup at the slow corner                      7.518 ns  6.666 ns  Source of the 7.518 ns figure
==================================================  ========  ========  ==============================
SRAM read, u_hist_0_0 B_DOUT[31] to its register    +0.710    -0.142    run 027
SRAM read, u_hist_1_0 B_DOUT[31] to its register    +0.810    -0.042    release 1.2's sign-off
SRAM read, u_acc                                    +0.858    +0.006    release 1.2's sign-off
SRAM reads, u_fft_0 and u_fft_1                     +1.021    +0.169    release 1.2's sign-off
butterfly, twiddle multiply in u_fft                +0.964    +0.112    release 1.2's sign-off
product arithmetic, pair_x1[19] to im_low[24]       +0.756    -0.096    run 021
product arithmetic, worst in release 1.2            +0.886    +0.034    release 1.2's sign-off
CORDIC, worst                                       +2.320    +1.468    release 1.2's sign-off
m_axis_tready to the output queue                   +0.744    -0.108    run 020
m_axis_tready to the output queue                   +1.075    +0.223    run 021
m_axis_tready to the output queue                   +0.933    +0.081    release 1.2's sign-off
m_axis outputs, 3.0 ns outside                      +3.135    +2.283    release 1.2's sign-off
==================================================  ========  ========  ==============================

Without a remedy two SRAM reads fail, and the ready input and the product
unit's arithmetic may, depending on the layout.

SRAM read
  The rising B_CLK to B_DOUT table of the slow Liberty reads 5.25 ns at its
  sharpest clock edge and lightest load, and 5.40 ns at a 0.19 ns clock
  transition and 34 fF (the kit's model). With the late derate of 1.113
  (5% OCV times 6% end of life, as the SDC sets it) that is 5.85 to 6.01 ns.
  Against 6.666 - 0.25 = 6.416 ns this leaves 0.41 to 0.57 ns for the capture
  register's setup, the DOUT wire and the clock path that the SRAM and its
  register do not share. Run 027 measured +0.710 ns on the worst read at
  7.518 ns, so these three cost 0.55 to 0.71 ns over the same range of the
  table. On that path itself, release 1.2's sign-off report gives:

  ===========================================================  ========  ========
  Term (ns)                                                    7.518     6.666
  ===========================================================  ========  ========
  period less the 0.25 ns uncertainty                          7.268     6.416
  B_CLK to B_DOUT, 5.285 x 1.113 (the kit's model, at a        -5.882    -5.882
  0.036 ns clock transition and 4.6 fF)
  DOUT wire                                                    -0.000    -0.000
  setup of the capture register (sg13g2_sdfrbpq_1)             -0.322    -0.322
  clock not shared: B_CLK at 2.148 late, the register at       -0.354    -0.354
  1.731 early, 0.063 of clock pessimism removed
  slack                                                        +0.710    -0.142
  ===========================================================  ========  ========

  Setup, wire and unshared clock take 0.676 ns here. The capture register
  of this bit was clocked from the channel's tree and its SRAM from band A
  west's, so the two clock paths share only the root and centre buffers.

  The remedy is useful skew. Each clk_core SRAM clock pin keeps its own leaf
  buffer, but that buffer is fed from the net two buffers above the one that
  feeds the registers' leaf buffers, where that net is under the fanout
  limit of 8 and not above the tree's root net. The clock stage does this
  under the grade's setting FLOW_SRAM_CLOCK_ADVANCE = 2. Its released
  default of 0 keeps the pins at register depth, and the clk_fe pins of the
  history macros stay there in the grade too. On release 1.2's trees that
  climb passes two buffers, or one where the root net comes first, which
  took 0.24 to 0.29 ns at the slow corner in its sign-off report. The SRAMs
  are then clocked about that much earlier (an estimate, since the grade's
  tree is new), and the read needs 0.142 ns of it on u_hist_0_0.

  The SRAM inputs pay for the advance in setup, which they can afford. In
  release 1.2's sign-off their clk_core addresses had 4.89 ns or more, and
  the history macros' enables 2.84 ns, so after the 0.852 ns and a 0.29 ns
  advance about 1.7 ns is left. The same advance reduces the hold delay
  that the SRAM inputs need. The read itself keeps its hold margin, because
  B_CLK to B_DOUT is at least 1.87 ns in the fast Liberty (the kit's model).

  The own skew figure counts SRAM clock pins with registers, so the skew
  target of 0.6 ns per domain bounds the advance. With the registers'
  spread at 0.270 ns (run 027), an SRAM pin may lead the earliest register
  by about 0.33 ns at most. The estimated advance fits, but with as little
  as 0.04 ns to spare where an SRAM pin sat early in the spread, so the
  grade's skew check on the routed database is part of the test.

Butterfly
  The butterfly keeps its 8 cycles (section "Pipeline and cycle budget"),
  and no stage may be added. Its SRAM access is the read above, with the
  FFT banks at +0.169 ns before the advance. Of its other stages the first
  twiddle multiply stage was the slowest in release 1.2's sign-off,
  u_fft.difference_im to partial_low_re at +0.964 ns, so +0.112 ns at
  6.666 ns. Operand and result steering between the two banks and the
  twiddle lookup had more slack, and the banks' write inputs over 5 ns.

Product and CORDIC
  Run 021's worst functional path lay in the product unit's arithmetic at
  +0.756 ns, which gives -0.096 ns at 6.666 ns without repair. In release
  1.2 the product unit's worst path had +0.886 ns (+0.034 ns at 6.666 ns),
  and the CORDIC's +2.320 ns. Synthesis and the layout's repair work to the
  6.666 ns period. An RTL change for timing would be a function-preserving
  patch on release 1.3's sources, with its reason taken from a placed-timing
  report.

Result port
  The outputs leave from registers with 3.0 ns outside the block and keep
  over 2 ns of slack at 6.666 ns. The ready input m_axis_tready arrives
  3.0 ns after the mean clk_core arrival and fans out through the output
  queue's load enables to all eight entries, so it has
  6.666 - 3.0 - 0.25 = 3.416 ns inside the block instead of 4.268 ns. Its
  slack moved between layouts, from +0.744 ns (run 020) to +1.075 ns
  (run 021) and +0.933 ns (release 1.2), which gives -0.108 to +0.223 ns at
  6.666 ns. Run 021 names the remedy if the margin falls. The first step is
  to replace the hold buffer and the 0.48 ns delay cell on the input by one
  delay cell sized to the 0 ns minimum delay. The second is to split the
  and2 that fans the ready out to the eight entries' load enables.

Crossings
  The crossings and the reset inputs are bounded at 6.6 ns. In release
  1.2's sign-off the tightest of these paths had +5.04 ns against 7.5 ns in
  the functional mode (rst_core_n to the clears of its synchronizer) and
  +2.83 ns in shift (the reset pins' recovery through the test-mode
  bypass), so +4.14 and +1.93 ns against 6.6 ns. Of the data crossings the
  descriptors came closest, at +5.54 ns (+4.64 ns). A descriptor is written
  one clk_fe cycle before its request rises and read only after the request
  has passed both synchronizer stages, at least 10 + 6.666 = 16.7 ns after
  the write.

  A pda_sync gives its first stage one period to settle, less that stage's
  clock-to-output, the second stage's setup, the uncertainty and the wire
  between them. In the slow Liberty, sg13g2_sdfrbpq_1 (the arc with SCE
  low) has CLK to Q of 0.27 ns (rise) and 0.28 ns (fall) at the sharpest
  clock edge and 1 fF. The first stage drives the second stage's D and SCD
  pins (5.3 fF) and a short wire, about 7 fF in all (an estimate), where
  CLK to Q is 0.31 ns, and 0.35 ns with the late derate. Setup of D is
  0.32 ns (rise) and 0.34 ns (fall) at the sharpest edges, and about 0.35 ns
  for the first stage's output transition.

  ===================================  ==============  ==============  ==============
  Synchronizer (ns)                    clk_core,       clk_core,       clk_fe,
                                       133 MHz         150 MHz         100 MHz
  ===================================  ==============  ==============  ==============
  period                               7.518           6.666           10.0
  less uncertainty, clock-to-output    -0.95           -0.95           -0.95
  and setup (0.25 + 0.35 + 0.35)
  resolution time, estimate            6.57            5.72            9.05
  slack from stage 1 to stage 2        +6.475          +5.623          +8.979
  ===================================  ==============  ==============  ==============

  The last row is release 1.2's sign-off, with the wire and the skew
  between the stages in it, less 0.852 ns for 150 MHz. The resolution time
  in clk_core falls by that much. The kit's Liberty gives no metastability
  time constant, so we state no failure rate.

Resets
  Each reset must stay low for at least 80 ns, as at 133 MHz. The front
  end has cleared its side by the fourth clk_fe edge after rst_core_n falls
  (40 ns), and the core by the fourth clk_core edge after rst_fe_n falls,
  26.7 ns at 6.666 ns. Twice the longer is still 80 ns, which is 8 clk_fe
  cycles. In clk_core cycles it is 13, because 12 cycles of 6.666 ns fall
  2 ps short of it.

Result
  The grade's sign-off at 6.666 ns met every path (run 035). The five worst
  at the slow corner were the four history reads, +0.018 to +0.115 ns, and
  m_axis_tready at +0.094 ns. The FFT and accumulator reads and the
  arithmetic had more. At global route the advance took u_hist_1_0's read
  from -0.203 ns (run 032, not advanced) to -0.025 ns (run 034), and the
  core skew with SRAM pins counted rose from 0.270 to 0.488 ns, within the
  0.6 ns target. Run 021's remedy for the ready input
  was not applied.


Release 1.7: closing the grade on the kit's cell Liberty
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 was signed off with the cells timed on the flow's copies of the
Liberty (revision 0.1.3). On the kit's files (0.1.4) three endpoints miss
setup at the slow corner, by 17 ps in all (run 038). The two revisions have
the same delay tables for every cell on these paths. 0.1.4 gives each input
pin's capacitance as a range, and the timer takes its upper end on late arcs
(median +10%) and its lower end on early ones (-10%). The ready's data path
grows by 59 to 80 ps (2.1 to 2.8%, 4 to 6% on the weak buf_1 stages of its
fan-out). Its reference clock pin arrives 21 ps later and the capture clock
20 ps earlier. The figures below are release 1.4's database timed on 0.1.4.
Release 1.7 is a new layout, so each remedy is a rule for its flow, judged
on its first placement. The figures of the table and of the remedies come
from static timing of release 1.4's database on 0.1.4 (run 044).

=====================  ======  ======  ===========================  ====================  ===========
Endpoint               0.1.3   0.1.4   What the path spends         Remedy                Gain
=====================  ======  ======  ===========================  ====================  ===========
m_axis_tready to       +0.094  -0.007  3.423 of 3.416 ns: logic     hold delay off the    +0.68
u_output.pending[1]                    0.540, fan-out 1.477, mux    D pin (one buf_1)     to +0.81
[15]                                   0.120, hold cells 0.808,
                                       setup 0.329, clock 0.149
m_axis_tready to       +0.118  -0.006  3.422 of 3.416 ns: logic     as above (none)       +0.57
u_output.pending[3]                    0.540, fan-out 1.551, mux                          to +0.69
[4]                                    0.147, hold cell 0.693,
                                       setup 0.326, clock 0.165
u_hist_1_0 B_DOUT[31]  +0.018  -0.005  6.421 of 6.416 ns: clock to  B_CLK one buffer      +0.17
to its register                        output 5.891, setup 0.324,   earlier
                                       unshared clock 0.206
=====================  ======  ======  ===========================  ====================  ===========

Ready input
  The input has 6.666 - 3.0 - 0.25 = 3.416 ns inside the block. The
  ready reaches 229 registers through 83 cells (46 of them buf_1) that drive
  327 enable pins. Neither the hold pair nor the and2 named in run 021 is in
  this netlist. The hold delay sits on the queue's D pins instead:
  dlygate4sd3_1 and buf_1, 0.808 ns, on pending[1][15], and one
  dlygate4sd3_1, 0.693 ns, on pending[3][4]. The global-routing stage's
  hold repair placed those cells from estimates. On the extracted layout the
  fast corner gives +0.378 and +0.384 ns of hold through these pins, and
  +0.098 and +0.142 ns without the cells. The limit is the send path from
  u_refit, and the ready alone would still have +0.26 ns. The
  kit's tables give the cells, slow and fast with the derates: dlygate4sd3_1
  0.678 and 0.238 ns, dlygate4sd1_1 0.274 and 0.091 ns, buf_1 0.124 and
  0.039 ns. The remedy is tried first. Each D pin keeps only the delay that
  hold needs on the extracted layout, with 0.05 ns in hand and 0.02 ns more
  for the spare flops' clock load: no cell or one buf_1. That gains 0.68 to
  0.81 ns on pending[1][15] and 0.57 to 0.69 ns on pending[3][4]. Of the 229
  endpoints, 195 then need no cell and 32 need a buf_1. The ready's worst
  rises from -0.007 to +0.21 ns. Swapping the delay cells for buf_1 in the
  released database measured +0.19 ns, with hold at +0.079 ns. In the flow
  this needs a setup margin of about 0.2 ns on the global-routing hold
  repair, so that the extracted layout's repair sets the delay on these
  pins. The second step replaces run 021's and2 split. It brings the 58
  buf_1 and buf_2 of the tree up to buf_4, and a timing check of the
  released database measured the ready at +0.36 ns after it.

u_output patch
  Words 1 to 7 stay where ``send`` put them, and a multiplexer on
  ``count`` loads the next word into ``m_axis_tdata``. The ready then
  drives only that register, ``count``, ``m_axis_tlast`` and
  ``m_axis_tvalid``: 37 registers and about 40 to 75 pins, which saves an
  estimated 1.1 ns of fan-out. The ports keep every cycle, and the outputs
  still leave from registers. The equivalence proof compares the layout
  with the patched RTL. The locked bench and the sign-off's mutants and
  coverage run on the patched RTL.

History read
  The read may spend 6.416 - 5.891 - 0.324 = 0.201 ns on clock that its SRAM
  and register do not share, and it spends 0.206 ns. It needs 5 ps of
  advance to meet, and 35 ps for a 0.03 ns margin. u_hist_1_1, on the same
  root net at +0.009 ns, needs 21 ps. The core skew with the SRAM pins counted
  was 0.488 ns against 0.6 ns (run 035). The B_CLK pin of u_hist_1_0 arrives
  0.10 ns after the earliest clock pin (u_hist_0_1's B_CLK), so up to
  0.10 ns of advance leaves the skew unchanged. Up to about 0.21 ns stays
  within the target. The smallest step the tree offers is one buffer. The
  two band-B-west SRAM leaf buffers move onto the input net of that tree's
  root buffer, behind its six pads. That advances B_CLK by about 0.17 ns,
  and the read should reach about +0.16 ns with the skew at about 0.55 ns.
  The SRAM inputs pay the same 0.17 ns out of 1.85 ns of slack. If the
  skew of release 1.7's tree leaves no room, the read's register can instead
  be clocked one leaf buffer later. That does not change the skew, since
  the registers that this register drives have 2.88 ns or more.

Release 1.7's first placement, from a new synthesis of release 1.6's RTL
with the spares in, read -0.139 ns on clk_core at the slow corner with ideal
clocks, every failing endpoint on the ready into the queue (run 044). The
path there holds no hold cell yet: the ready's decode and fan-out alone,
3.18 ns after the 3.0 ns budget, miss. The cell remedy cannot mend that, so
the u_output patch went into the next placement, which read +0.209 ns with
the SRAM reads worst. The history read was left to release 1.4's clock
advance of two buffers, and met with +0.085 ns in the flow after routing.
The run-021 remedy and the read's further advance were therefore not
applied.

Clock trunk
  The trunk stage plans the trunk nets in passes, longest first. A net
  without a corridor may take up the corridors of the two nets that blocked
  it most, and goes to the front of the next pass; no net takes up the
  corridor of a net kept first. With the switch ``FLOW_TRUNK_REPLAN``, which
  releases 1.6 and 1.7 set, nets still without a corridor once the trees are
  balanced are planned again ahead of all others, up to four times, and the
  plan that left the fewest is drawn. With the ribs on their own grid at the
  kit's TopMetal1 spacing, every rule net of both releases finds a corridor
  in every balance round, so the switch has nothing left to plan (runs 056
  and 058).
  Where a stub steps to another Metal5 row, its rib's pad touches the step's
  column or keeps the rule's spacing (0.24 um) from it. A pad of another pin
  of the net that stands closer is filled by a second stub at the rule's
  width, flush with the pad's edge; the released layouts have no such stub.


Spare cells and metal-only changes
----------------------------------

Release 1.5 (configuration ``pda_spare``) is release 1.3's block laid out
again with spare cells spread over the standard-cell area, so that a fault
found after the base layers are made can be fixed in metal alone. A new set
of base-layer masks for a qualified space part costs a great deal and takes
months, while a metal fix reuses the wafers that already exist. Release 1.3
has no spares, and release 1.5 is built so that the release after it can make
a functional change this way.

Release 1.5 keeps release 1.3's function, built from its patched sources,
testbench, model and vectors with the level-3 rule, and the 133 MHz limits.
It is a drop-in for release 1.3. The outline, the pin shapes, pin order and
sides, the supply pins and the straps stay as they are. The layout is new and
not an ECO, and its sign-off configuration compares ports, pins, pin order and
outline with release 1.3's final DEF. Once release 1.5 is signed off, its
final DEF digest joins the released digests that ``make release-digests``
checks (47f6979aa26e, a98eb82afbdc and 67b85645d6a9 for releases 1.2, 1.3
and 1.4). A metal fix must fit the wafers made from exactly that layout, and
the check's fault target shows it failing on a changed copy.

Regions and grid
  Spares stand in clusters, and each standard cell must lie within 200 um
  of a cluster, measured Manhattan from the cell's centre to the cluster's
  centre. We take the logic regions from release 1.3's floorplan (section
  "Floorplan"). The core runs from 10.08 to 1,906.56 um in x and from 11.34
  to 1,266.30 um in y, and the SRAMs are 702.83 x 136.97 um. Band A lies
  between the upper two SRAM rows and band B between the lower two. The
  east column's south slot has no SRAM and holds the output logic.

  A region of width W and height H gets an n by m grid at a pitch of W/n by
  H/m, with a cluster at the centre of each grid cell. The farthest point of
  a grid cell is then W/(2n) + H/(2m) from its cluster. The flow takes the
  fewest clusters that keep this at or below 195 um, which leaves 5 um for
  legalization to move a cluster's centre.

  =====================  ====================  ===================  ==================  ======  ==========  ========
  Region                 x (um)                y (um)               W x H (um)          Grid    Farthest    Clusters
                                                                                        n x m   point (um)
  =====================  ====================  ===================  ==================  ======  ==========  ========
  west strip             10.08 to 88.32        11.34 to 1,266.30    78.24 x 1,254.96    1 x 5   164.6       5
  band A west            88.32 to 791.15       775.79 to 1,129.33   702.83 x 353.54     4 x 2   176.2       8
  band B west            88.32 to 791.15       148.31 to 501.85     702.83 x 353.54     4 x 2   176.2       8
  central channel        791.15 to 1,203.73    11.34 to 1,266.30    412.58 x 1,254.96   2 x 7   192.8       14
  band A east            1,203.73 to 1,906.56  775.79 to 1,129.33   702.83 x 353.54     4 x 2   176.2       8
  band B east with slot  1,203.73 to 1,906.56  11.34 to 501.85      702.83 x 490.51     5 x 2   192.9       10
  all                                                                                                       53
  =====================  ====================  ===================  ==================  ======  ==========  ========

  The flow takes the regions from the SRAMs' places in each layout. In
  releases 1.6 and 1.7 the lower middle row stands 3.78 um lower (section
  "Floorplan"), so band B runs from 148.31 to 498.07 um: band B west is
  702.83 x 349.76 um (farthest point 175.3 um) and band B east with the
  slot 702.83 x 486.73 um (192.0 um), on the same grids.

  Each grid is the smallest that meets the bound. A 3 x 2 grid over a band
  half reaches 205.5 um, 2 x 6 over the channel 207.7 um and 4 x 2 over band
  B east with the slot 210.5 um. Two grids miss it narrowly. One column of
  four in the west strip reaches 196.0 um, and 3 x 3 over band B east with
  the slot 198.9 um, which are inside 200 um but leave legalization no room.

  Band B east and the slot are one region because band B east alone would
  leave the slot too far from a cluster. Its 4 x 2 grid puts the lower row
  at y = 236.7 um, 88 um above the slot, and a cell in the slot's bottom row
  (centre at y = 13.2 um) is then at least 223 um from a cluster.

Cluster contents
  A cluster holds 19 cells, all of drive 1. Clusters whose centre lies
  within 200 um of an SRAM pin edge also hold two delay cells of the hold
  repair's kind. A new term on an SRAM input must meet 0.36 to 0.48 ns of
  hold at the fast corner (section "Floorplan", item "Clock tree"), which no
  logic spare gives.

  ============  ======================  ===========  ============  ==========
  Kind          Master                  Per cluster  Inputs tied   Width (um)
  ============  ======================  ===========  ============  ==========
  inv           sg13g2_inv_1            2            2             1.44
  nand2         sg13g2_nand2_1          2            4             1.92
  nor2          sg13g2_nor2_1           2            4             1.92
  and2          sg13g2_and2_1           1            2             2.40
  or2           sg13g2_or2_1            1            2             2.40
  xnor2         sg13g2_xnor2_1          1            2             3.84
  mux2          sg13g2_mux2_1           1            3             4.80
  aoi21         sg13g2_a21oi_1          1            3             2.40
  oai21         sg13g2_o21ai_1          1            3             2.40
  dff           sg13g2_sdfrbpq_1        2            2 (D)         16.80
  tielo         sg13g2_tielo            4                          1.92
  tiehi         sg13g2_tiehi            1                          1.92
  dly           sg13g2_dlygate4sd3_1    2, near an   2             4.32
                                        SRAM pin
                                        edge
  ============  ======================  ===========  ============  ==========

  The kinds follow the cell profile of release 1.3's final layout, whose
  most used logic cells are these (names without the ``sg13g2_`` prefix):

  =============  =====  =============  =====  =============  =====
  Cell           Count  Cell           Count  Cell           Count
  =============  =====  =============  =====  =============  =====
  sdfrbpq_1      5,065  a21oi_1        1,877  dlygate4sd3_1    467
  buf_1          4,123  nand2b_1       1,023  or2_1            432
  a22oi_1        3,993  nor2b_1        1,019  and2_1           415
  o21ai_1        3,326  xor2_1           923  tielo            239
  nand2_1        3,249  buf_2            659  sdfrbpq_2        163
  inv_1          2,997  tiehi            628  inv_4            159
  nor2_1         2,250  a21o_1           614  dlygate4sd2_1    101
  xnor2_1        1,882  buf_4            532  dlygate4sd1_1     67
  =============  =====  =============  =====  =============  =====

  Drive 1 outnumbers each stronger drive of its kind many times over, so
  the spares take drive 1. Buffers serve repair and fanout, which a fix of a
  few gates does not need, and an AOI22 can be made from two NAND2 and an
  AND2, so neither is spare. The NAND2B, NOR2B and XOR2 are an inverter away
  from a spare kind. The AND2, OR2 and MUX2 are few in the netlist but give
  a fix non-inverting gates and a hold path for a register. The flip-flops
  are the design's register kind, so a new bit scans like the others.

  A metal fix usually needs one of a few small changes, and one cluster
  covers each of them:

  ============================  ==========================================================
  Change                        Spares used
  ============================  ==========================================================
  inverted term in a condition  an inverter on the term, or the XNOR2 where a signal decides
                                the inversion
  added term in a condition     a NAND2, NOR2, AND2 or OR2, or an AOI21 or OAI21 where the
                                term joins an AND-OR
  gated enable                  an AND2 on the enable, or the MUX2 ahead of a flop's D with
                                the flop's Q on the other input
  changed constant              none (the pin moves to the tie-high or to a free slot of a
                                tie-low)
  one or two new state bits     the two spare flip-flops, with the MUX2 for an enable
  ============================  ==========================================================

  A spare flip-flop resets to 0, so a bit whose reset value is 1 is stored
  inverted, with one inverter ahead of D and one after Q. A bit with both an
  enable and a reset value of 1 takes the MUX2, both inverters and a
  flip-flop, and still fits in one cluster.

Count and area
  Without delay cells, 53 clusters of 19 cells make 1,007 cells. At their
  grid points, 41 clusters lie within 200 um of an SRAM pin edge, measured
  Manhattan to the edge's nearest point. They are the 5 of the west strip,
  the 8 each of band A west, band B west and band A east, the upper 5 of
  band B east with the slot and 7 of the channel's 14. Their 82 delay cells
  bring the total to 1,089.

  The cell widths are the SIZE lines of the kit's standard-cell LEF, all one
  row (3.78 um) high. A cluster's 19 cells are 72.00 um wide, or 272.2 um^2,
  and a pair of delay cells 8.64 um, or 32.7 um^2. The spares then take
  53 x 272.2 + 41 x 32.7 = 15,764 um^2, which is 2.4% of release 1.3's
  643,863 um^2 of standard cells and 0.66% of the core's 2,380,006 um^2.

  The build's report gives the same count and area, 1,089 cells and
  15,764 um^2 in 53 clusters (run 039). That is 2.70% of the standard-cell
  area at the spare stage, which has no clock tree, repair or hold cells
  yet. Utilization at first placement is 53.1% (run 039), against release
  1.3's 52.5%. Like the 150 MHz grade's, it is reported on the frozen
  outline.

Ties
  A tie cell drives at most 8 inputs, which is Liberty's fanout limit. A
  cluster ties its 25 logic inputs and the D pins of its two flip-flops, 27
  pins, and 29 where it has delay cells. Three tie-low cells would give only
  24 slots, so each cluster has four (32 slots). All logic inputs are tied
  low, which holds each output static, and all logic outputs are left open.
  The tie-high cell drives nothing, so that a fix can take a constant 1 from
  any of its 8 slots without a new cell.

Clocks and resets
  Each spare flip-flop is clocked from its domain's free-running clock. The
  domain is that of the nearest register, which gives clk_fe the front end's
  region and clk_core the rest. The flops are joined to that clock's net
  after global placement, before the tree is built. The clock stage then
  gives the spare flops of each tap region a root buffer of their own on the
  tap (``clk_core_spare_REGION``, for example ``clk_core_spare_band_a_east``,
  and ``clk_fe_spare``). The tree builder grows their own leaves from it, and
  never puts them on an SRAM's leaf or a DOUT capture register's leaf, whose
  timing the SRAM reads depend on. Their reset is that of the nearest
  register of their domain that has one, which is the domain's synchronized
  reset, and SCE takes scan_en.

  In release 1.3, clk_core clocks 4,723 scan flops and clk_fe 505, besides
  the SRAM pins and clock gates. The 106 spare flops add about 2% to the
  clocks' loads. The build puts 96 of them on clk_core and 10 on clk_fe
  (run 039), so each domain's load of flops grows by 2.0%. The clk_fe ones
  belong to four clusters in band B west and the channel's southwest
  cluster, where placement put the front end. Placement leaves the west
  strip almost empty (release 1.3's final layout has 60 cells there, 53 of
  them buffers), so its clusters take clk_core from the nearest register.

  The insertion delay (at most 2.7 ns), skew (within 0.6 ns per domain) and
  clock-layer (100%) figures are measured with the spare flops and their
  leaves counted.

Scan
  The spare flops are stitched into their domain's chains in placement
  order, by the same stitching as the other flops. D is tied low and Q goes only
  to the next scan input. Release 1.3 had 7 chains of 674 or 675 flops on
  clk_core and one of 505 on clk_fe. With c spare flops on clk_core and
  106 - c on clk_fe, the clk_core chains hold about (4,723 + c) / 7 flops
  each and the clk_fe chain 611 - c. The build's 96 and 10 give 7 chains of
  688 or 689 flops on clk_core and one of 515 on clk_fe (run 039). At the
  40 ns shift period a chain of 689 flops loads in 27.6 us.

Rules by kind
  Instances are named ``spare_CLUSTER_KINDN`` (for example
  ``spare_23_nand2_1``), so that scripts and timing exceptions find them by
  query. A correct spare of each kind has these connections:

  ==================  ==================================================================
  Kind                Rule
  ==================  ==================================================================
  logic spare         each input on a tie-low of its cluster, output open
  delay cell          input on a tie-low of its cluster, output open
  tie-low             at most 8 spare pins, all in its cluster
  tie-high            no load
  flip-flop           D on a tie-low, Q only to the next scan input, CLK from a leaf of
                      its domain's tree that drives only spare flops, RESET_B on its
                      domain's synchronized reset, SCE on scan_en
  ==================  ==================================================================

  The project's own spare check reads the spares from the final layout and
  holds each to its rule. It counts each kind per cluster, and finds the
  largest distance from a standard cell to a cluster, which must be at most
  200 um. It must fail on three damaged copies, one with a spare output
  connected, one with a tie overloaded and one with a cluster missing. On a
  metal fix's database it takes the list of used spares from the fix's
  script and holds only the others to these rules. On release 1.5's final
  layout the largest distance is 193.4 um, in band B east with the slot
  (run 039):

  ============================  ==================
  Region                        Largest (um)
  ============================  ==================
  west strip                    134.9
  band A west                   173.9
  band B west                   174.5
  central channel               192.6
  band A east                   175.0
  band B east with the slot     193.4
  ============================  ==================

  The spare flops and the delay cells also add to the layout's power. On the
  workload at the typical corner release 1.5 takes 34.4 mW against release
  1.3's 32.5 mW (run 039), mostly in the clock network, since the spare
  flops, their leaves and their padding buffers toggle every cycle.

Insertion in the flow
  Spares are inserted by a stage of the shared flow between global placement
  and scan stitching, under the switch FLOW_SPARES, which only the pda_spare
  build sets. Its default leaves releases 1.2, 1.3 and 1.4 with their DEF
  digests. The stage creates the logic spares and ties after global
  placement, legalizes them at their grid points and sets them dont_touch,
  so that repair, resizing and the area scripts leave them alone.

  The spare flops stay free of dont_touch because the tree builder refuses a
  dont_touch sink. Every script that removes or resizes cells passes them
  over by name, and the repair steps hold them dont_touch while they run.
  Release 1.3 closed with +0.709 ns of setup at 133 MHz (run 030), so the
  spares should need no closure work beyond the flow's repair.

Metal-only fix
~~~~~~~~~~~~~~

Release 1.6 was first made this way, on release 1.5's wafers (section
"Release 1.6: guard against a stored level of 3" below). Release 1.5's
layout gives the nets into its clock gates no trunk rule, so it misses the
grade's clock-layer rule, and a fix in metal alone cannot mend its clock
tree. Release 1.6 is therefore now a layout of its own, on release 1.2's
floorplan, from its own sources and with release 1.5's spare cells (run
054). The fix on release 1.5 stays as the method for a later metal fix;
its scripts (``make eco2-final`` and the targets beside it) need release
1.5's released layout, which the flow rebuilds at commit 7862356, and run
there. A metal-only change keeps every cell in its
place, fill included, and changes only wires and vias. Through them it
changes the connections of tie and spare pins and of the loads that the fix
moves onto a spare.

Its configuration is ``pda_eco2``. The changed RTL is a patch in eco/, as
release 1.3's was, and the bench, model and vectors change with it. The
configuration's frozen table compares the fix with release 1.5's final DEF
as make rebuilds it, after the rebuild has been checked against release
1.5's released digest. It keeps ports, pins, pin_order, outline,
base_layers and clock_tree. The fix starts from that same rebuild, so a
rebuild that has drifted fails the digest before any spare is mapped on it.

Release 1.3's patch finder copies gates out of a fresh synthesis of the
whole block, and that does not work for a metal fix. A fresh synthesis
renames and restructures whole cones. About 6,900 of release 1.3's 37,882
cells exist only in the layout, and a flat synthesis adds NAND3, AOI22 and
buffers, which have no spare. So the fix is not found by comparing
netlists. We write the changed cone in the spare kinds alone, by a synthesis
of that cone limited to those cells or by hand for a few gates. A script
applies it to release 1.5's netlist, takes free spares near the loads and
writes the list of spares it used.

A gate on an SRAM input goes on the register side of that input's delay
cells, so that the new path keeps their hold delay. Where that cannot be
done, the cluster's delay cells give the new path its hold delay. A
constant 1 comes from the cluster's tie-high, and a constant 0 from a free
slot of a tie-low.

The router moves neighbouring wires and the clock trunk whatever their wire
type. The changed nets are therefore routed in a scratch session in which
every other net is held as special wiring, and their wiring is spliced into
the base layout. Diode insertion, tie repair and timing repair stay off,
because each of them adds a base-layer cell. An antenna on a new net is
mended by a jump to a higher layer. The frozen comparison runs right after
routing.

Every metal layer that changes needs a new mask, so the changed nets are
routed on the fewest layers that carry them: Metal1 and Metal2 first, then up
to Metal3, Metal4 and Metal5, and the first that routes with no violation and
no antenna is taken (``make eco2-masks-trial``). The mask count, the layers in
which the GDS differs from the base's, is a figure of the fix. It also counts
the layers of each changed net's old wiring, which the fix removes. For
release 1.6's mapping, Metal1 to Metal3 route cleanly, but the count stays at
nine, Metal1 to Metal5 and Via1 to Via4, because the removed wiring lay on
Via3 to Metal5 (run 043). Keeping the unchanged part of each old net would
lower it, and has not been tried.

The steps, in order:

1. Patch the RTL, bench, model and vectors in eco/, and run the patched
   copy's functional sign-off.
2. Rebuild release 1.5 and check its final DEF against the released digest.
3. Write the changed cone in the spare kinds and apply it by script to
   release 1.5's netlist, which gives the list of used spares.
4. Prove the result equivalent to the patched RTL, with a match named for
   each spare flip-flop used.
5. Route the changed nets in the scratch session on the fewest layers that
   carry them and splice their wiring into the base layout, with diodes, tie
   repair and timing repair off. Report the mask count.
6. Run the frozen comparison, which must show every cell in place and
   report the rerouted nets.
7. Run the sign-off, the own checks and the spare check with the fix's
   list of used spares. The clock-layer check must still read 100%, and hold
   at the fast corner is checked on every changed SRAM input.

Release 1.6: guard against a stored level of 3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The descriptor registers have no protection, so an upset can still give the
core a level of 3, which no unit was built for. From release 1.6 on, every
core unit takes the pass's level from ``u_control.pass_level``, which the
pass's first bin loads. Before, pda_product and the start-value run of
pda_refit took ``bin_level``, the level of each bin's own descriptor. A later
bin's level therefore reaches no unit. The load maps a level of 3 to 0 and
keeps 0, 1 and 2, so a first bin whose level reads 3 opens its pass at level
0 and the header reports level 0. A single upset bit gives 3 only from 1 or
2, so the header then differs from the level that was sent. No bin is
dropped for its level, which keeps the drop count and the front-end reset
windows. No state bit is needed.

The RTL is written in the register-level form that the spares build: the
capture of ``bin_level`` is unchanged, the mapping (``pass_level_load``)
sits on the load of ``pass_level``, and the units' level inputs come from
``pass_level``. Sign-off proves equivalence register by register, and a
mapping at capture would give the capture registers another next state
than the netlist.

The plan expected two inverters and two NOR2. Release 1.5's netlist already
holds the inverted bit 0 of the captured level and a buffered bit 1, and the
pass's register reads bit 0 inverted, so ``flow/eco_spares.py`` maps the
cone as follows. It sorts every load of the captured level by the registers
that its cone reaches (the pass's register, a unit's register, or the
capture register's own hold), takes the cluster nearest to the new pins,
and gives loads that lie more than 250 um from every copy of the pass's
level a spare inverter that splits the way.

====================  ==========================================  ===================
Spare cell            Function                                    Loads
====================  ==========================================  ===================
spare_49_and2_1       bit 1 of the mapped level, b1 and not b0    pass_level[1]'s load
spare_49_or2_1        inverted bit 0 of the mapped level          pass_level[0]'s load
spare_49_inv_1        inverted pass_level[0]                      start value (refit)
spare_29_inv_1, _2    pass_level[0] and [1] for pda_product       product's level cone
====================  ==========================================  ===================

The refit's other level input and its inverter move whole onto
``pass_level[1]``. Five spare cells in clusters 49 and 29 are used, no flip-
flop, and no gate lies on an SRAM input, so no new path ends at one. The
first layout (run 041) took the product's loads onto the pass's buffered
level nets directly; those nets then ran about 1,200 um on one buffer and
missed the slew limit of 1 ns at the slow corner by 0.10 ns on 9 pins,
hence the inverters of cluster 29.

The bound on rerouted nets follows from the cone: one new net for each of
the five spare gates, the three captured-level nets whose loads move
(``u_control.bin_level[0]``, its inverted copy and the buffered bit 1), at
most three pass-level nets that gain a load, and at most six tie-low nets
of the two clusters (five inputs of cluster 49 on at most four tie-low
cells, two of cluster 29 on at most two). That is 17; the layout reroutes
14.


Unit interfaces
---------------

The top module ``pda`` only instantiates and wires. Every unit has ``clk``,
an active-low ``rst_n`` (the synchronized reset of its own domain) and, where
it has a clock gate, ``scan_en``. A pulse is high for exactly one cycle. A
unit that gets ``abort`` returns to idle in the next cycle, issues no further
SRAM access and gives no ``done``. W is DATA_WIDTH.

Sequencing (pda_control to each core unit)
  ``start`` with its parameters (``bank``, ``level``, ``gain``, ``frame``,
  ``first``) begins one operation; the parameters are valid in the cycle of
  ``start`` only. ``done`` pulses once the operation's last SRAM write has
  been issued. pda_control never starts a unit that has not given ``done``
  for its previous operation.

pda_product
  At ``start`` it loads accumulator set 0 (and set 1 at levels 1 and 2)
  from the start values of the first sub-apertures and issues one history
  read a cycle on port B of bank ``bank`` (``hist_ren`` bit 2 * bank + half,
  one ``hist_raddr`` for all four macros), 256 reads in all.
  ``hist_dout_b_h`` holds the data two cycles after the read cycle.
  ``hist_done`` pulses in the cycle after the last read, and the bank may be
  handed back from then on. ``sv_select`` picks a sub-aperture and
  ``sv_data`` = {d3, d2, d1, psi0} (56 bits each, psi0 lowest) gives its
  start values in the same cycle. The unit sends (vr, vi, theta) with a tag
  {hann index k * 2^L, frame address j} to pda_cordic, tapers what comes back,
  and writes frame address j: ``frame_wvalid``, ``frame_wframe``,
  ``frame_waddr`` and ``frame_wdata`` = {im, re}, each in 16 bits
  sign-extended from W. ``done`` pulses with the last frame write.

pda_cordic
  ``in_valid``, ``in_x``, ``in_y``, ``in_angle`` (W + 2 bits) and ``in_tag``
  enter every cycle; ``out_*`` leave exactly W + 1 cycles later (one stage
  for the quadrant and one for each iteration). There is no stall.

pda_fft
  Owns both ports of u_fft_0 and u_fft_1 and steers them. A frame write
  (``frame_w*``) in cycle c is written to the bank word in cycle c + 1. A
  spectrum read (``spec_rvalid``, ``spec_rframe``, ``spec_raddr``) in
  cycle c returns ``spec_rdata`` in cycle c + 3. Product writes and spectrum
  reads may come in the same cycle, always on different frames, and never
  while a transform runs. ``start`` runs the transform of frame ``frame``
  at level ``level`` (stages L to 7) and ``done`` pulses after the last
  write-back.

pda_accum
  Owns both ports of u_acc. ``start`` reads spectrum frame ``frame``,
  addresses 0 to 255 in order, one a cycle, and writes each new sum back
  (``first`` = 1 writes P alone). While it runs it tracks the peak of each
  sub-aperture, and after ``done`` ``peak_addr`` holds the four peak frame
  addresses, sub-aperture s in bits [8s+7:8s] (unused ones 0), until the
  next ``start``. Between operations, ``sum_rvalid`` and ``sum_raddr`` in
  cycle c give ``sum_rdata`` in cycle c + 3.

  ``done`` comes in the cycle after the last write, and ``peak_addr`` is
  final while ``done`` is high.

pda_peak
  ``start`` reads the three sums around each peak through the accumulator's
  read port, interpolates, and after ``done`` holds ``offsets``, the df of
  sub-aperture s in bits [32s+31:32s], signed, 0 for sub-apertures that the
  level lacks, until the next ``start``.

pda_refit
  Holds a2, a3 and a4, which core reset clears. ``load`` writes the three
  ``load_a*`` values. ``sv_start`` computes the start values of every
  sub-aperture of level ``sv_level`` from the current coefficients, and
  ``sv_done`` pulses when ``sv_data`` is valid for every ``sv_select``.
  ``update_start`` applies the refit of level ``update_level`` to
  ``offsets`` and writes all three coefficients in one cycle, with
  ``update_done`` in that cycle or later. ``sv_done`` and ``update_done`` are
  high in the first cycle that shows the new values. ``load`` may come in the
  same cycle as ``sv_start``, and the start values then use the loaded
  coefficients. A df must fit in 21 bits, which pda_peak ensures.

pda_output
  ``send`` captures ``header``, a2 to a4 and ``offsets`` and sends the
  eight-word packet. The df words are 0 when the header's estimate bit is 0.
  ``busy`` is high from ``send`` until the last word has been taken.

pda_ingest and pda_control
  ``bank_req[b]`` is a front-end register and ``bank_ack[b]`` a core
  register. Each side synchronizes the other's with pda_sync. The front end
  raises req when bank b is full and its descriptor written; the core raises
  ack when it no longer reads the bank; the front end then drops req, the
  core drops ack, and the bank is free again once the front end sees ack
  low. Bins go to banks 0, 1, 0, 1 and so on from reset, on both sides.
  Each side also samples the other's synchronized reset through pda_sync
  and acts on it as data.

  The descriptor of bank b, ``desc_b``, is held in front-end registers
  without reset:

  ==========  ====================================================
  Bits        Field
  ==========  ====================================================
  [7:0]       bin index in the pass
  [8]         first bin of the pass
  [9]         last bin of the pass (index N - 1)
  [10]        dropped
  [19:11]     drop count of the pass, this bin included
  [21:20]     level (3 already turned into 2)
  [25:22]     gain shift
  [26]        load
  [58:27]     a2 of the configuration packet
  [90:59]     a3
  [122:91]    a4
  ==========  ====================================================

  The front end raises req one clk_fe cycle after the descriptor write,
  together with the bin's last history write. pda_control samples a
  descriptor only once it has seen the bank's synchronized req high. At a first bin it ends a pass still in progress as
  aborted (result packet, no update), applies ``load``, runs ``sv_start``,
  and clears the pass's accumulation state. A dropped bin is handed back at
  once. A processed bin runs the product pass, accumulating the previous
  processed bin of the pass at the same time, hands the bank back at
  ``hist_done`` and then runs the FFT. After the last bin, it accumulates the
  last processed bin if one is pending, runs pda_peak and the update when
  the pass accumulated anything, waits for pda_output to be idle, and sends
  the result.

  pda_control acts on a front-end reset in the first cycle in which its
  synchronizer shows it. A pass that has handed back the bank of its last
  bin needs no more history, so nothing is aborted and the pass runs on to
  its update and result packet. Otherwise every core unit's abort is high in
  that one cycle, which masks the history reads at once. A started pass
  then sends its aborted packet, after any packet that is still held, and a
  first bin whose load is not yet applied is dropped with its pass. The
  interface specification gives the rules and their times at the ports.
  pda_refit has no abort: a start-value run cut short finishes before the
  next load, and an update only ever belongs to a pass that runs on. The
  core-reset synchronizer in the front end is not cleared by the front-end
  reset.

  pda_product keeps sv_data of sub-aperture 0 valid from the start cycle,
  and the start values must not change during a product pass.


Release 1.8: power recovery of the 133 MHz block
------------------------------------------------

Release 1.8 (configuration ``pda_lp``) is a new base-layer revision of the
133 MHz block that takes at most 30.9 mW on the workload, 10% below release
1.6's 34.36 mW (run 042). It keeps release 1.6's function, release 1.5's
spare clusters, the outline and pins, and the cycle counts at the ports
(1,317 core cycles per level-0 bin). Once signed off it replaces release 1.6
as the 133 MHz hand-off, and release 1.6 stays rebuildable at its digest
ecbf4ab5f48b. Its limits are the 133 MHz limits with a goal of 30.9 mW on
power_mw, and its power settings are those of ``pda_eco2``: the typical
corner on the kit's Liberty, the functional mode, the whole workload run
and the SRAM's own Liberty. The two figures therefore compare. The sources
are release 1.6's patched copy with patches of release 1.8's own, and the
bench, its vectors and the workload stay locked, so no power is bought with
throughput.

Where the power goes
  Run 051 breaks release 1.6's sign-off figure down, on the same activity
  and settings. Sign-off's clock group holds the tree and the clock gates.
  The clock pins of the flip-flops are moved into the clock network, by a
  timer session on sign-off's own inputs that takes each register's clock
  pin power apart. The groups add up to sign-off's 34.364 mW.

  ==================================================  ======  =======
  Group                                               mW      Share
  ==================================================  ======  =======
  clock network                                       15.90   46.3%
    tree buffers, inverters and clock gates           6.84
    flip-flops' clock pins                            9.05
  registers, the rest of the flip-flops' power        3.05    8.9%
  combinational                                       4.07    11.8%
  SRAMs                                               11.35   33.0%
  total                                               34.36
  ==================================================  ======  =======

  The standard cells take 23.0 mW, and the clock network 69% of that. By
  unit, with the clock cells given to the unit whose sinks they reach and
  the unnamed logic to the unit that loads it:

  =============================  ======  =========  =============  ======  ======
  Unit (mW)                      Clock   Registers  Combinational  SRAMs   Total
  =============================  ======  =========  =============  ======  ======
  u_ingest                       1.34    0.17       0.22                   1.73
  u_control                      0.65                                      0.66
  u_product                      1.92    0.50       1.01                   3.43
  u_cordic                       0.90    0.46       0.19                   1.55
  u_fft                          2.58    1.40       1.95                   5.94
  u_accum                        0.58    0.17       0.10                   0.85
  u_peak                         0.16    0.03       0.01                   0.20
  u_refit                        0.25    0.01       0.01                   0.27
  u_output                       1.83                                      1.84
  u_core_reset, u_fe_reset       0.02                                      0.02
  u_hist_0_0 to u_hist_1_1       1.02    0.08       0.28           0.65    2.02
  u_fft_0 and u_fft_1            0.39    0.23       0.26           10.44   11.31
  u_acc                          0.20    0.01       0.02           0.27    0.50
  shared clock tree              2.34                                      2.34
  spares                         1.72                                      1.72
  all                            15.90   3.05       4.07           11.35   34.36
  =============================  ======  =========  =============  ======  ======

  The spares' row holds the 106 spare flip-flops (0.60 mW, nearly all of it
  their clock pins) and the 65 tree cells that reach no other clock pin
  (1.12 mW): the spare roots on the taps with their splits and 35 padding
  buffers (0.51 mW), 5 buffers below them (0.14 mW) and 17 leaves
  (0.47 mW). The logic, delay and tie spares take 0.004 mW. A spare
  flip-flop with its share of leaves, roots and padding costs 16.3 uW, and
  a group of 8 woken by a metal fix 0.13 mW. The 1.84 mW between releases
  1.3 and 1.6 does not measure the spares. Release 1.3's 32.52 mW (run 030)
  was read on the older cell Liberty (revision 0.1.3), and release 1.4's
  power rose by 0.33 mW between the two revisions (run 038).

  Two things stand out. The registers that clock on every edge although
  they load a few times a pass cost more than the spares. With their
  leaves, u_output's result queue alone takes 1.91 mW of clock, u_ingest's
  coefficient words 0.52 mW and u_control's header 0.23 mW. And the units
  with a gate of their own already stop most of their clock. The CORDIC,
  the product and the accumulation are open in about 20% of the cycles. The
  FFT is open in 94.3% of them, but its pipeline loads in every open cycle.

Remedies in the order of their gain
  The gains below are estimates on release 1.6's tree and activity (run
  051). Each is measured again once release 1.8's tree stands, with
  activity simulated on the netlist that is measured (design review, P-6).

  ===  ======================================  ============  =====================
  No.  Remedy                                  Gain (mW)     Power after (mW)
  ===  ======================================  ============  =====================
  1    clock gates at 13 register banks        3.1           31.3
  2    spare flip-flops behind 16 gates        1.6           29.7
  3    sizing for power at the ECO stage       0.15          29.5
  ===  ======================================  ============  =====================

  The bank gates come first because the ungated output, header and
  coefficient registers hold more clock than the spares. With all three,
  release 1.8 should land near 29.5 mW. That is about 1.3 mW below the aim
  of 30.76 mW, which leaves room for the gates' new tree levels and for
  the error of estimates made on release 1.6's tree.

Clock gates at register banks
  A bank of at least 16 flip-flops in one unit that shares one load enable
  gets a gate of its own behind the clock-gate wrapper, in a
  function-preserving RTL patch, when its enable is low in at least half of
  the cycles in which its unit's gate is open. A unit without a gate counts
  every cycle. The duty over all cycles would count the cycles in which the
  unit's gate already stops the clock, about 80% of them for the CORDIC, the
  product and the accumulation, which work about 291 of a bin's 1,317
  cycles. It would pick banks where a gate saves only the fill cycles while
  adding a clock pin and a tree level. u_product's active_d3, for example,
  has its enable low in 66% of its gate's open cycles and in 94% of all
  cycles.

  The gate's enable is the register's full enable, synchronous clears and
  the clears that a reset of the other domain applies as data included
  (for u_ingest, ``core_ok``). It comes from a register or from logic short
  enough to meet its gating check at the slow corner with the derates and
  the same +0.3 ns that data paths keep, because a later fix that adds a
  term to a bank's enable lands on that check. The queue's enable takes
  m_axis_tready, which arrives 3.0 ns into the cycle, so its gating check is
  the one to watch.

  The candidates are the banks of 16 bits or more that the elaboration of
  release 1.6's RTL finds, and the duty is counted on the workload run of
  sign-off's activity (run 051). The gain is the bank's clock pins and its
  share of their leaves, times the duty, less the gate.

  ========================================  ======  ======================  ======  ==========  =========  =====
  Bank                                      Bits    Full enable             Unit's  Enable low  Clock now  Gain
                                                                            gate    while open  (mW)       (mW)
  ========================================  ======  ======================  ======  ==========  =========  =====
  u_output m_axis_tdata, pending[1] to [6]  224     send, or a taken word   none    99.90%      1.676      1.666
                                                    that is not the last
  u_output pending[7]                       32      send                    none    99.99%      0.234      0.226
  u_control out_header                      32      the result's send in    none    99.99%      0.225      0.217
                                                    SEND or ABORT_SEND
  u_ingest pass_a2, pass_a3, pass_a4        3 x 32  words 1, 2 and 3 of a   none    99.99%      3 x 0.175  0.509
                                                    configuration packet,
                                                    with core_ok
  u_ingest slot 0                           34      in_ready with the       none    74.98%      0.149      0.107
                                                    write slot at 0
  u_ingest slot 1                           34      in_ready with the       none    69.56%      0.149      0.099
                                                    write slot at 1
  u_ingest bin_index, drop_count            17      a handover, or the      none    99.89%      0.093      0.088
                                                    last word of a
                                                    well-formed
                                                    configuration packet,
                                                    with core_ok
  u_product first_0, first_1                64      hold_first              20.5%   84.73%      0.077      0.064
  u_product second_1, upper_tag             48      take_lower              20.5%   84.73%      0.057      0.046
  u_product active_d3                       56      load_active or split    18.9%   66.32%      0.075      0.049
  u_accum best_sum                          32      a written sum that      19.4%   98.56%      0.041      0.038
                                                    starts or beats its
                                                    sub-aperture's peak
  all, 13 gates                                                                                            3.108
  ========================================  ======  ======================  ======  ==========  =========  =====

  A gate is taken to cost 8 uW on clk_core and 5 uW on clk_fe, as a nearly
  closed unit gate with its share of a leaf does today. u_ingest's history
  write registers (40 bits on write_word) are low in 49.99% of the cycles
  and stay ungated. The banks of u_refit and u_peak sit behind gates open
  in 1.4% and 0.6% of the cycles, where all their clocks take 0.03 mW. The
  SRAM wrappers' read registers (1.47 mW of clock) load in every cycle and
  have no enable to gate by.

  The patch is proved against release 1.6's RTL by the equivalence checker
  with each gate taken as its enable, or else by a bench assertion on each
  gated bank. A planted fault, a gate without its clear term, must fail that
  proof or those assertions.

Spare flip-flops behind gates
  The spare flip-flops of each domain sit behind clock gates of their own,
  in groups of at most 8 flip-flops, four neighbouring clusters of one
  region, each gate placed beside one of its clusters. Release 1.5's
  clusters give 14 groups on clk_core and 2 on clk_fe (the four band B west
  clusters and the channel's southwest one). The groups are small because a
  metal fix that wakes one spare wakes its whole group, and an ECO on
  release 1.8 keeps its power goal. A group of 8 costs 0.13 mW when woken,
  while one gate for the central channel's 26 clk_core spares would cost
  0.42 mW.

  A gate's enable is on a tie-low cell of its cluster and its test enable
  on scan_en, as every unit's gate has, so the spares clock during scan
  shift, the chains stay whole, and they stay still in functional mode. The
  tree builder balances the gated subtrees with the rest of their domain,
  as it does for the units' gates, so a spare that a fix uses is a balanced
  sink. A metal fix that uses a spare flip-flop moves its gate's enable
  from the tie-low cell to the tie-high cell of the same cluster, one pin's
  connection, and the gate's flip-flops then clock as in release 1.5. The gates are named
  ``spare_gate_GROUP_DOMAIN``. They stay free of dont_touch, because a
  gate's clock pin is a sink of its domain's tree and the tree builder
  refuses a dont_touch sink. Every script that removes or resizes cells,
  the sizing for power included, passes them over by name, as it does the
  spare flip-flops.

  Each configuration names its spare rule. In ``pda_lp`` and any metal fix
  on it, a spare flip-flop takes its clock from its group's gate of its
  domain, whose enable is on a tie of its cluster and whose test enable is
  on scan_en. A damaged copy with one spare flip-flop on the free-running
  clock must fail the spare check. ``pda_spare``, ``pda_eco2`` and
  ``pda_150_spare`` keep release 1.5's rule and their own damaged copies.

  The spares take 1.72 mW today (run 051). The 16 gates, at 8 uW each with
  their share of a leaf, leave about 0.13 mW, so the gain is about 1.6 mW.
  It is 1.1 mW if the spare roots on the taps and their padding (0.51 mW)
  stay to feed the gates.

Sizing for power
  At the ECO stage, on the routed database, cells on paths with setup slack
  above a threshold are downsized, and hold, slew and capacitance are
  repaired again. Setup at the slow corner keeps at least +0.3 ns for later
  metal fixes, whose wires are longer than the placer's. The room is small.
  29,634 of the data cells are already of drive 1 and take 3.29 mW, while
  those of drive 2 and above take 0.48 mW (0.11 mW internal), and the 151
  flip-flops of drive 2 take 0.59 mW. Halving the internal power of these
  and trimming their input loads gives about 0.15 mW, 0.35 mW at most.

Aim
  The goal is 30.9 mW, and release 1.8 aims one woken spare group below it,
  at about 30.76 mW, so that the first metal fix on release 1.8 keeps the
  goal. The estimate of 0.14 mW for a group uses about 17 uW a flip-flop
  with its share of leaves, and run 051 measures 16.3 uW.

Bank gates of release 1.8
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.8 puts the 13 candidate banks behind gates of their own, in the
RTL patch ``grade/pda_lp/bank_gates.patch`` on release 1.6's patched copy.
Each gate is a ``pda_clock_gate`` on the unit's root clock, beside the
unit's own gate where there is one, so no gate drives another. Its test
enable is on scan_en, as every unit gate has, so the banks clock during
scan shift and the chains stay whole. Together the banks hold 669 flip-
flops, 488 on clk_core and 181 on clk_fe, and the block has 26 clock gates
in its RTL in place of 13. The result queue shows the idea. Its gate opens
at the send and for each of the seven words taken before the last, eight
cycles a result packet, where release 1.6 clocked its 224 flip-flops on
every edge.

==========  ==========================  ======  ==========================  ==========  =====
Unit        Registers                   Bits    Gate                        Enable low  Gain
                                                                            while open  (mW)
==========  ==========================  ======  ==========================  ==========  =====
u_output    m_axis_tdata, pending[1:6]  224     u_queue_gate                99.90%      1.666
u_output    last_word (word 7)          32      u_last_word_gate            99.99%      0.226
u_control   out_header                  32      u_header_gate               99.99%      0.217
u_ingest    pass_a2, pass_a3, pass_a4   3 x 32  u_a2_gate to u_a4_gate      99.99%      0.509
u_ingest    slot 0 of u_buffer          34      u_buffer.g_slot[0].u_gate   74.98%      0.107
u_ingest    slot 1 of u_buffer          34      u_buffer.g_slot[1].u_gate   69.56%      0.099
u_ingest    bin_index, drop_count       17      u_count_gate                99.89%      0.088
u_product   first_0, first_1            64      u_first_gate                84.73%      0.064
u_product   second_1, upper_tag         48      u_second_gate               84.73%      0.046
u_product   active_d3                   56      u_active_d3_gate            66.32%      0.049
u_accum     best_sum                    32      u_best_gate                 98.56%      0.038
all         13 gates                    669                                             3.108
==========  ==========================  ======  ==========================  ==========  =====

The duty is the share of the cycles with the unit's own gate open (every
cycle for a unit without one) in which the gate's enable is low, and the
gain is the estimate of run 051 on release 1.6's tree. Both wait to be
measured on release 1.8's tree. Two banks changed their names. The last
word of the result queue, ``pending[7]`` before, is ``last_word``, because
it no longer shares a clock with words 1 to 6. Each slot of the input buffer
keeps its word, user and last bits in ``g_slot[k]`` (``data``, ``user`` and
``last``), and ``slot_data``, ``slot_user`` and ``slot_last`` are now only
their names for the read multiplexer.

Each enable is the bank's full load condition in release 1.6, its clears
and the clears that a reset of the other domain applies as data included.

==========================  ===============================================================
Gate                        Enable
==========================  ===============================================================
u_queue_gate                send, or a taken word that is not the last
                            (``m_axis_tvalid && m_axis_tready && !m_axis_tlast``)
u_last_word_gate            send
u_header_gate               state ABORT_SEND or SEND, with out_busy and out_send low and no
                            unit abort in the same cycle
u_a2_gate to u_a4_gate      core_ok, a popped configuration word, and index 1, 2 or 3
u_buffer's slot gates       in_ready with write_slot at the slot's number
u_count_gate                core_ok, and a handover or the last word of a well-formed
                            configuration packet, which clears the count
u_first_gate                the unit's gate enable and hold_first
u_second_gate               the unit's gate enable and take_lower
u_active_d3_gate            the accumulators' gate enable, and load_active or split
u_best_gate                 sram_wen without start, and a sum that starts its
                            sub-aperture or beats best_sum
==========================  ===============================================================

The gate takes the place of the bank's hold. A gated register loads at
every edge of its gated clock, and where it has two sources its always
block keeps the choice between them (send or shift in the queue, clear or
count behind u_count_gate). The hold multiplexers of the 669 flip-flops are
gone, as they are for the product's accumulators. A gate must therefore be
open in exactly the cycles in which release 1.6's bank loads. One that
opens less loses a load, and one that opens more loads a value that
release 1.6 holds. The front-end reset seen as data (unit_abort) closes
u_header_gate because it overrides the send in release 1.6, and core_ok
closes the front end's gates because a core reset stops the same loads
there.

The gating check is a setup check at the gate's latch, and it must keep the
+0.3 ns of the data paths at the slow corner (design review, P-8). To leave
room for that, each enable is formed from register outputs through a few
gates, and no enable passes through an adder, an SRAM output or a
multiplier. The
deepest are u_best_gate's, a 32-bit compare of two registers that the
peak address's load already uses, and u_count_gate's, which has the depth
of the descriptor gates' handover that release 1.6 already times. The one
port on an enable is m_axis_tready, which arrives 3.0 ns into the cycle and
passes an AND and an OR before u_queue_gate's latch, so that check is the
one to watch. No gating slack has been read yet, since no netlist of
release 1.8 exists.

The patch is held against release 1.6's RTL by a bench check for each
gate, in release 1.8's own bench patch ``grade/pda_lp/bank_asserts.patch``
on the copy's bench. Bound into each unit, the check takes the bank's load
condition as release 1.6's RTL writes it and asserts that the gate's enable
is high in every cycle in which that condition holds and low in every other
cycle, read just before the clock edge. ``make pda_lp-bank-gates`` runs the
twelve bench runs with the checks and the gate checks of the testbench
bound in. It passes only when every run passes and each of the 13 checks
has seen its bank load. ``make pda_lp-bank-gates-fault`` plants two faults,
each in a copy of the RTL: u_count_gate without its clear term, the last
word of a well-formed configuration packet, and u_queue_gate open for the
last word's transfer too, which the bench alone does not notice. It passes
only when each copy fails a run on its own gate's check. The first fault
is also listed in ``pda_lp``'s sign-off configuration. The equivalence
checker was not tried on the patch.
