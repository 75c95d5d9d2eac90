042: release 1.6, the metal fix signed off
==========================================

Run 042 is the second layout of ``pda_eco2`` and the one that is signed off
(commit 81b58a8's scripts, ``make eco2-final``, then ``signoff run
signoff/pda_eco2.toml --record``). The mapping of run 041 is kept, and the
product's level loads now go through both inverters of cluster 29, each fed
from the opposite literal near the pass's level register::

    cone on cluster 49, spares used: spare_49_or2_1, spare_49_inv_1, spare_49_and2_1, spare_29_inv_2, spare_29_inv_1
      spare_29_inv_1/A: - -> eco2_pass_level_n0
      spare_29_inv_1/Y: - -> eco2_pass_level_0_far
      spare_29_inv_2/A: - -> _07377_
      spare_29_inv_2/Y: - -> eco2_pass_level_1_far

The edit stage changed 14 nets, which the scratch session routed with no
violation and no antenna in about 40 s. The sign-off passed every group::

    PASS  electrical   19 of 19 items passed
    PASS  frozen       6 of 6 items passed
    PASS  goals        7 of 7 items passed
            cells_added 0, cells_removed 0, cells_moved 0 (at most 0), nets_rerouted 14 (at most 17)
    PASS  faults       2 of 2 items passed
    SIGNOFF PASS pda_eco2: 31 passed; not applicable: rebuilt, levels, record

The same build then passed `signoff run signoff/pda_eco2.toml --release`
(32 checks, record included).

======================  =====================  =====================
Figure                  Release 1.5 (run 039)  Release 1.6 (run 042)
======================  =====================  =====================
setup, slow corner      +0.640 ns              +0.640 ns
hold, fast corner       +0.077 ns              +0.077 ns
power, workload         34.4 mW                34.4 mW
IR drop, VDD / VSS      0.060%                 0.060% / 0.047%
mutants, all / control  28 of 30, 16 of 20     28 of 30, 16 of 20
======================  =====================  =====================

The own checks passed 9 of 9 on the fixed database: insertion delay 2.383
and 1.544 ns, skew 0.283 and 0.141 ns, clock layers 100.00% of 297 trunk
nets, scan shift through all 8 chains, utilization 53.7% (reported), and the
spare check with the fix's five used spares exempt. The utilization reads
53.7% here against 53.1% on release 1.5's database: the fix's database is
read from its DEF, and the figure was not traced further. No gate of the fix
lies on an SRAM input, so no new path into an SRAM exists, and hold at the
fast corner passes as before.

The mask comparison (``make eco2-masks``) lists Metal1 to Metal5 and Via1 to
Via4, nothing below Metal1, and fails on a copy with one cell moved by a
site (``make eco2-masks-fault``: Activ, GatPoly, Cont, pSD and NWell). The
forced-upset test passed on the fix's netlist and on the final netlist, 6 of
6 cases each, and failed as it must on release 1.5's final netlist.

Removing the fix's stage outputs and running ``make eco2`` again gave the
same final DEF, digest ecbf4ab5f48b, which joins ``make release-digests``.

Not run: ``make signoff`` from a clean checkout
with release 1.6 in it, release 1.6's hand-off views and the list of arcs
that moved from release 1.5.
