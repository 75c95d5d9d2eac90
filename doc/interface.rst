Phase-difference autofocus block: interface specification
=========================================================

This is what a user of ``pda`` sees at its ports. Everything a testbench
needs to check the block from outside is here. The arithmetic that turns
bins into coefficients is in the plan of the block, section "Datapath
arithmetic".


Ports
-----

==================  ===  =====  ==============  =============================================
Port                Dir  Width  Clock           Function
==================  ===  =====  ==============  =============================================
clk_core            in   1                      core clock, 133 MHz
clk_fe              in   1                      front-end clock, 100 MHz, asynchronous
rst_core_n          in   1      asynchronous    core reset, active low
rst_fe_n            in   1      asynchronous    front-end reset, active low
s_axis_tdata        in   32     clk_fe          input word
s_axis_tuser        in   1      clk_fe          1 on configuration words, 0 on bin samples
s_axis_tlast        in   1      clk_fe          last word of a packet
s_axis_tvalid       in   1      clk_fe          input word valid
s_axis_tready       out  1      clk_fe          input word accepted
m_axis_tdata        out  32     clk_core        result word
m_axis_tlast        out  1      clk_core        last word of a result packet
m_axis_tvalid       out  1      clk_core        result word valid
m_axis_tready       in   1      clk_core        result word accepted
scan_en             in   1      static          scan shift enable
test_mode           in   1      static          test mode: resets bypass their reset synchronizers
scan_in             in   8      shift clocks    scan chain inputs, 0 to 6 on clk_core, 7 on clk_fe
scan_out            out  8      shift clocks    scan chain outputs
==================  ===  =====  ==============  =============================================

A word moves on a stream when TVALID and TREADY are both high at a rising
edge of its clock. In functional mode scan_en and test_mode are 0.


Input packets
-------------

A packet is a run of words with the same TUSER. It ends at the word with
TLAST, or just before a word whose TUSER differs from the packet's first
word, which then starts the next packet.

Configuration packet (TUSER = 1)

=====  =========  ===========================================================
Word   Bits       Field
=====  =========  ===========================================================
0      [7:0]      N - 1, the number of bins in the pass
0      [9:8]      level (0, 1 or 2)
0      [10]       load: words 1 to 3 follow and replace a2, a3 and a4
0      [15:12]    gain shift g (0 to 15), applied to every product of the pass
0      others     ignored
1      [31:0]     a2, signed, units of 2^-40 turns per pulse^2
2      [31:0]     a3, signed, units of 2^-48 turns per pulse^3
3      [31:0]     a4, signed, units of 2^-56 turns per pulse^4
=====  =========  ===========================================================

A configuration packet is well formed when word 0 has a level of 0, 1 or 2
and the packet has exactly one word with load = 0, or exactly four words
with load = 1, and TLAST on its last word. Any configuration packet, well
formed or not, ends the pass in progress. A well-formed one starts a new
pass. After a malformed one no pass is active, and bins are discarded until
the next well-formed configuration packet. No field of a malformed packet
reaches a later pass, so the coefficient words of a malformed load are never
applied. The block gives no sign at its ports that a packet was malformed:
the pass simply does not run.

A level of 3 makes the packet malformed from release 1.3 on, whatever its
load bit and length. Releases up to 1.2 take a level of 3 as 2 and run the
pass. A level of 3 can only come from a corrupted or wrong command, and a
pass that nobody asked for must not run.

Bin packet (TUSER = 0)
  512 samples, pulse 0 first, with I in [15:0] and Q in [31:16], both
  signed. A bin is good when it has exactly 512 words and TLAST on the last
  one. Any other bin packet (ended early by TLAST or by a TUSER change, or
  longer than 512 words) is dropped. A dropped bin still counts toward N and
  is counted in the result packet's drop count, but adds nothing to the sums.
  Words past the 512th are discarded.

Bins that arrive while no pass is active, or after the N bins of the pass,
are discarded without being counted.

A stored level of 3
~~~~~~~~~~~~~~~~~~~

The front end stores the pass's level with every bin it hands to the core,
in descriptor registers without reset (plan of the block, section "Unit
interfaces"). A well-formed stream never stores a level of 3, but an upset
of one of these registers can. From release 1.6 on, the core takes the level
of a pass from the pass's first bin alone, and a first bin whose stored level
reads 3 opens its pass at level 0. The level stored with any later bin is
not used. No bin is dropped for its level, and a well-formed stream gives
exactly the packets it gave before.

==============================  ============================================================
Bin whose level reads 3         Outcome at the ports from release 1.6 on
==============================  ============================================================
first bin of a pass             the pass runs at level 0, and its result header, normal or
                                aborted, reports level 0
only bin of a one-bin pass      as a first bin
a middle bin                    none, since the bin runs at the pass's level
last bin of a pass              none
==============================  ============================================================

A pass that runs at level 0 refits a2 alone. Its a3 and a4 are those that
its load or the pass before it left, and only the first df word is filled.
Its a2 comes from a level-0 estimate rather than from the level that was
sent, so the passes after it start from other coefficients and report
others, although each of them runs at its own level as usual.

A receiver can tell such a pass from its header. One upset bit gives 3 only
from a stored level of 1 (the upper bit flips) or 2 (the lower bit flips).
A header that reports level 0 for a pass sent at level 1 or 2 therefore
marks an upset first bin. A level-0 pass reads 3 only after two upset bits,
and then runs at level 0 as sent. An upset that gives level 1 or 2 is not
detected and runs the pass at that level.

The drop count and the front-end reset windows keep their rules. The drop
count comes from the descriptors' own drop field, and the windows of section
"Resets" are those of the level that the pass runs at, the one in its
header. A one-bin pass whose first bin was upset therefore takes the level-0
column (313 and 317 cycles).

Releases up to 1.5 hand a stored level of 3 to the core's units, with an
undefined outcome. In a simulation of release 1.5, a first bin's upset runs
every unit of the pass at level 3, and the header reports level 3 with the
estimate bit set, a2, a3 and a4 unchanged and all four df words filled. An
upset of a later bin runs that bin's product pass as at level 2 and changes
the pass's result.


Result packet
-------------

One packet of eight words leaves on m_axis after every pass that ended with
its N bins, was ended by a configuration packet, or was cut by a front-end
reset (section "Resets"). The core learns of a pass from its first bin, so a
pass that ends before the core has started its first bin sends no packet. A pass's coefficient load takes effect
at its first bin, even when that bin is dropped.

=====  =========  ===========================================================
Word   Bits       Field
=====  =========  ===========================================================
0      [31:28]    4'b1010, marks a header
0      [20:12]    drop count: dropped bins of the pass, up to the last bin the
                  core started
0      [11]       aborted: the pass was ended by a configuration packet or a
                  front-end reset
0      [10]       estimate: the coefficients were updated from this pass
0      [9:8]      level of the pass
0      [7:0]      pass count, modulo 256: 1 for the first packet after a core
                  reset
0      others     0
1      [31:0]     a2 after the pass
2      [31:0]     a3 after the pass
3      [31:0]     a4 after the pass
4..7   [31:0]     df of sub-apertures 0 to 3, signed, in 2^-12 bins; 0 where
                  the level has no such sub-aperture or estimate is 0
=====  =========  ===========================================================

TLAST is high on word 7. The estimate bit is 0, and the coefficients are
unchanged, when the pass was aborted or every one of its bins was dropped.
The pass count lets a receiver tell a packet that a core reset cut short.


Throughput and ordering
-----------------------

The block holds two bins, and the front end has a two-word input buffer
behind s_axis_tready, which is a register. tready is decided a cycle ahead,
counting a word as taken at every edge at which tready is high, and is high
while the buffer then has room. While a bin's first word waits alone in the
buffer and no second word comes, tready is therefore high on every other
clk_fe edge. A configuration word or a discarded word always moves on, and so
does a sample while its bin has a bank. The first word of a bin waits in the
buffer until a bank is free, so when both banks wait for the core, tready
falls after the first two words of the next bin, and the input stalls at the
core's rate.

The core starts a bin when it starts the bin's product pass. Within a pass,
consecutive bins start at most 1,450 core cycles apart at every level while
the input keeps a bin waiting (the testbench's FIGURE bin_cycles, the longest
such interval of the workload run, which sends passes of every level back to
back at full input rate). A pass boundary takes longer, because the old
pass's last accumulation, peak search, refit and result packet and the new
pass's load and start values all lie between the start of the old pass's last
bin and the start of the new pass's first bin (FIGURE pass_cycles, the
longest such interval). Over every pair of levels and every N, while
m_axis_tready is high, the longest pass boundary is about 1,805 core cycles
at DATA_WIDTH 12 and 1,809 at DATA_WIDTH 16, for passes of mixed levels and
sizes sent back to back; these two figures come from no recorded run of
this project. A result packet held by m_axis_tready low lengthens the
boundary by the time it is held. A host that sends passes back to back at full rate
therefore sees one longer stall a pass, while the new pass's third bin
waits for the bank of its first. Because the first two words of a bin enter
the input buffer before tready falls, the longest interval between the first
words of consecutive bins at the port lies one bin later and is about
pass_cycles long (FIGURE port_bin_cycles).

Where requests meet:

==================================================  =======================================================
Case                                                Outcome
==================================================  =======================================================
configuration packet while a pass is in progress    the old pass ends as aborted. Its result packet leaves
                                                    when the core reaches the new pass's first bin, before
                                                    that bin's load is applied, with the coefficients
                                                    unchanged, estimate 0, and the level and drop count of
                                                    the old pass's last bin
configuration packet that cuts a bin short          the bin is handed over as dropped and counted; the pass
                                                    then ends, as aborted unless that bin was its last
first bin of a pass dropped                         its bank is handed back once the pass's start (aborted
                                                    packet, load, start values) is done
new pass's first bin before the old pass's update   the bin waits in its bank until the update and the
                                                    result packet's capture are done; the input stalls
                                                    once both banks are full
result packet held by m_axis_tready low             the next pass end waits for the packet to leave, so the
                                                    reported coefficients are always the current ones
bin of a pass whose N bins are in                   discarded at the input
bank handed to the core when rst_fe_n falls         the core stops reading it and ends the pass as
                                                    aborted (see Resets); the bank returns empty
rst_fe_n after the core has read a pass's last bin  the pass runs on to its update and result packet
rst_fe_n while a result packet is held              the held packet leaves first, then the packet of the
                                                    pass that the reset ended or let run on
bank being filled when rst_core_n falls             the front end discards the rest of the packet and waits
                                                    for a configuration packet
both ports of one SRAM on one word in a cycle       never happens; history banks have one owner at a time,
                                                    the FFT frames alternate, and a butterfly reads a word
                                                    at least 56 cycles after the stage before wrote it
==================================================  =======================================================


Resets
------

Both resets are active low and asynchronous. Each must stay low for at least
80 ns with both clocks running. The other domain sees a reset through a
two-flop synchronizer, and it must have acted on the reset before the domain
in reset comes out and uses the bank handshake again. The front end has
cleared its requests, banks and pass by the fourth clk_fe edge after
rst_core_n falls (40 ns), and the core has stopped its history reads and
cleared its side of the handshake by the fourth clk_core edge after rst_fe_n
falls (30 ns). 80 ns, which is 8 clk_fe cycles, is twice the longer of the
two. Counted in clk_core cycles it is 11, since 10 cycles of 7.518 ns come to
only 75.2 ns.

The reset pins are asynchronous to both clocks, so the first flop of a
synchronizer can go metastable and settle one cycle late. The reset timing
table counts that cycle for every synchronizer on the path. In an RTL
simulation no flop goes metastable, so there each late end comes one edge
earlier for each synchronizer: the 3rd clk_fe edge in the first and third
rows, the 2nd clk_core edge in the second, the 5th clk_fe edge in the fourth,
and in the last the 3rd clk_fe edge after rst_fe_n rises or the 5th after
rst_core_n rises, whichever comes later.

==============================================  ==================================
Reset timing                                    Edge of its clock
==============================================  ==================================
s_axis_tready falls after rst_core_n falls      by the 4th clk_fe edge
last history read after rst_fe_n falls          at the 3rd clk_core edge or before
s_axis_tready rises after rst_fe_n alone rises  at the 3rd or 4th clk_fe edge
s_axis_tready rises after rst_core_n rises,     at the 3rd to 7th clk_fe edge
alone or as the later of the two pins
s_axis_tready rises after rst_fe_n rises as     at the 3rd or 4th clk_fe edge, or
the later of the two pins                       at the edge of the rst_core_n row
                                                if that comes later
==============================================  ==================================

A core reset's release crosses two synchronizers before the front end acts on
it, the core's own reset synchronizer and the front end's copy of the core
reset, which is why its window is the widest.

rst_core_n alone
  The core returns to idle, clears a2, a3 and a4 to zero (a valid start: no
  correction) and the pass count. The pass count goes up with every result
  packet, aborted ones included, and only a core reset clears it.
  m_axis_tvalid falls at once and a result packet in flight is lost. The
  front end sees the reset through its synchronizer. It then drops
  s_axis_tready, returns both banks to empty, drops any active pass, and
  discards whole every packet that was in progress or whose first word is
  taken before s_axis_tready falls, and any pass that it would start. Packet framing goes on, so the next packet start is judged as
  usual, and input is discarded until a configuration packet starts. The raw
  reset reaches only synchronizers, so tready cannot fall sooner.

rst_fe_n alone
  The front end returns to idle with both banks empty and no active pass,
  and s_axis_tready falls at once. The core sees the reset through its
  synchronizer and stops reading history. What happens to the pass depends
  on how far the core has taken it:

  - A pass whose last bin the core has finished reading from its bank, or
    has handed back unread because it was dropped, needs no more history.
    It runs on to its result packet and its update as if there had been no
    reset.
  - Any other pass that the core has started (its first bin's load is
    applied) ends as aborted. Its units stop in the cycle the core sees the
    reset, and its result packet leaves with aborted = 1, estimate = 0, the
    coefficients as the load left them, the pass's level and the drop count
    of the bins that the core had taken. A packet held by m_axis_tready low
    leaves first.
  - A first bin that the core has taken but not yet started is dropped with
    its pass, which sends no packet. If that bin was to end the previous pass
    as aborted, the previous pass is still open and ends as aborted by the
    rule above.

  Every pass that the core has started therefore gets exactly one result
  packet, and a2, a3 and a4 change only by a pass's load or its update. The
  next pass starts with a configuration packet.

  A testbench can tell the cases apart at the ports when the pass's last bin
  comes in without a stall while the core is idle. Count the clk_core cycles
  from the clk_fe edge that accepts the bin's last word to the fall of
  rst_fe_n. A fall at or before the first number of the table below ends
  the pass as aborted, and one at or after the second lets it run on. In
  between, either can happen. For a pass of one bin, the same count decides
  whether its first bin has started at all: a fall within 3 cycles drops the
  pass without a packet, and one from 7 cycles on gives the aborted packet.

  =========================  ============  ============  ============
  Last bin of the pass       Level 0       Level 1       Level 2
  =========================  ============  ============  ============
  also its first (N = 1)     313 and 317   358 and 362   448 and 452
  a later bin                261 and 265   261 and 265   261 and 265
  =========================  ============  ============  ============

  The windows follow from the RTL. The front end raises the bank request 2
  clk_fe cycles (2.66 clk_core cycles) after the edge that accepts the last
  word. From the core's first sample of that request, the bank is handed back
  after M clk_core cycles: 262 for a later bin (5 to take the bank and start,
  256 reads and 1 to hand the bank back), and 314, 359 and 449 for a first
  bin, whose load and start values come first. The core decides in the first
  cycle in which its reset synchronizer shows the reset. With clean
  crossings the outcome changes between M + 0.66 and M + 1.66 cycles after
  the accepting edge, depending on the phase of the clocks. A metastable
  first flop in either synchronizer moves that by one cycle, so a fall up to
  M - 1 cycles after the edge gives the aborted packet and one from M + 3
  cycles on the normal one. The load of a one-bin pass is applied 4 cycles
  after the first sample, which gives the 3 and 7 above.

Both together
  As rst_core_n alone.

After a reset ends, s_axis_tready rises within the window of the reset timing
table, and a word offered in the first cycle is taken when it does.
m_axis_tvalid stays low until a pass ends. No port accepts a transfer while
the logic behind it is in reset. The integration notes ask
that the result stream's receiver be reset with rst_core_n.

In test_mode each reset port drives its own domain's flops directly,
bypassing its reset synchronizer. The copy of each reset in the other domain
still passes its two-flop synchronizer.

150 MHz speed grade
~~~~~~~~~~~~~~~~~~~

The 150 MHz grade of the block has the same ports, packets and rules, with
clk_core at 6.666 ns. Every time given in ns and every count in edges of
one clock hold for it as they stand, the cycle figures of section
"Throughput and ordering" included. The reset timing table holds as well,
since a shorter core period only brings the core's part of its last row
earlier. What moves are the windows that turn a clk_fe time into core
cycles, because the clock ratio is 1.5 instead of 1.33.

================================================  ====================  ========================
Window, in clk_core cycles                        133 MHz               150 MHz grade
================================================  ====================  ========================
bank request after the edge that accepts the      2.66                  3.0
last word (2 clk_fe cycles, 20 ns)
outcome of rst_fe_n changes, clean crossings      M + 0.66 to M + 1.66  M + 1.0003 to M + 2.0003
outcome changes, one synchronizer late            M - 0.34 to M + 2.66  M + 0.0003 to M + 3.0003
aborted packet for a fall up to                   M - 1                 M - 1
normal packet for a fall from                     M + 3                 M + 4
one-bin pass: no packet for a fall within         3                     3
one-bin pass: aborted packet for a fall from      7                     8
minimum reset length, 80 ns                       11                    13
================================================  ====================  ========================

At 6.666 ns the request's 20 ns are 3.0003 core cycles, so with one late
synchronizer the outcome changes between M + 0.0003 and M + 3.0003 cycles. A
fall at M cycles would end the pass as aborted by a margin of 2 ps, and not
at all for a clock of exactly 150 MHz (6.6667 ns), so the grade keeps M - 1.
A fall at M + 3 cycles comes 2 ps too early for the normal packet, which
needs M + 4. M itself does not change, since it counts core cycles from the
core's first sample of the request. The load of a one-bin pass is applied 4
cycles after that sample, which gives 3 and 8. The counts of the table in
"rst_fe_n alone" become, for the grade:

=========================  ============  ============  ============
Last bin of the pass       Level 0       Level 1       Level 2
=========================  ============  ============  ============
also its first (N = 1)     313 and 318   358 and 363   448 and 453
a later bin                261 and 266   261 and 266   261 and 266
=========================  ============  ============  ============

In an RTL simulation no flop goes metastable, and the outcome changes
between M + 1.0003 and M + 2.0003 cycles (315.0003 and 316.0003 for a one-bin
pass at level 0). A fall at M + 2 cycles can therefore still end the pass as
aborted there: a core edge that meets the request's rise exactly samples the
old value. In RTL simulation a fall up to M + 1 gives the aborted packet and
one from M + 3 the normal one.

The minimum reset length stays 80 ns, which is 8 clk_fe cycles but 13 clk_core
cycles at 6.666 ns, since 12 cycles come to 79.992 ns.

The 80 ns minimum itself stays, because the core stops its history reads by the
fourth clk_core edge after rst_fe_n falls, 26.7 ns at 6.666 ns, and the
front end's 40 ns is still the longer of the two.
