056: releases 1.6 and 1.7 with every trunk net drawn, signed off
================================================================

Run 054 left 3 nets of release 1.6 and 1 of release 1.7 to the router,
blocked on TopMetal1 in the central channel, and release 1.6's clk_core
insertion delay at 2.723 ns; run 055 found two TopVia1 cuts 0.1 um apart on
release 1.6. This run changes the trunk stage (commit 22e9e14) and lays
both releases out again from the clock stage on, in the working build, then
signs them off.

Cause and changes
-----------------

The rule's TopMetal1 spacing, 2.6 um, was chosen in run 013 so that the
router, which then routed the trunk, put two wide wires three tracks apart
instead of narrowing one. Since run 017 the trunk stage draws every rule net
and holds it as special wiring while the router works, but it still put
ribs on the 2.28 um TopMetal1 tracks, three tracks (6.84 um) apart, where
the rule's width and the kit's spacing need 4.92 um. Release 1.6's gated
trees then also took long ribs: the net from u_cordic's clock gate (one
sg13g2_slgcp_1) to its tree's root ran 152 um of spine, its two ribs 73 and
21 um from their pins, and that tree set clk_core's target.

* The rule's TopMetal1 spacing is the kit's 1.64 um. Ribs stand on a grid of
  a quarter of 4.92 um (1.23 um) from the first TopMetal1 track; ports stay
  on their tracks. No signal is routed on TopMetal1.
* A net's own ribs keep their pads 0.86 um apart (the TopVia1 cut pitch,
  0.84 um, and the Metal5 pads' width and spacing) or share an x. Two pads
  on one rib closer than 0.84 um are joined: the upper one goes and a Metal5
  column joins its row to the pad below (the run-055 fault).
* A pin's pad keeps the rule's Metal5 spacing from its own jog's column or
  touches it, so that no notch is left for a filling stub.
* Balancing on the drawn trunk: a tree gains a padding buffer only where the
  step that its last change made, and at least 0.14 ns, leaves it no more
  than 0.07 ns after the target; up to six rounds instead of three. In run
  054 release 1.6's u_accum tree went 2.160, 2.452, 2.148, 2.452 ns against a
  target of about 2.34 ns (steps of 0.29 ns) and ended late, with the latest
  sink of clk_core.

A copy of the planner with the grid and the kit's spacing, run outside the
flow on run 054's trunk-stage databases (not committed), planned all 324
nets of release 1.6 in one pass in 17 s and all 279 of release 1.7 in 2 s.
The committed planner's copy on the same databases was stopped after some
minutes without a result, to free the cores for the layouts.

Layouts
-------

``make pda_eco2-final`` and ``make pda_150_spare-final`` side by side, each
from the clock stage (its script changed) with 8 threads, about 8 minutes
each. Three layouts of each release were made:

1. Grid and kit spacing only: both routed with two violations on clk_fe,
   whose port rib (on its track at 72.32 um) had a load's rib 0.66 um
   beside it; the two pads' cuts stood 0.24 um apart and their Metal5
   0.04 um. Release 1.6's run was stopped in its last extraction.
2. With the gap between a net's own ribs: release 1.6's router check left
   one open end on Metal5 at (838.04, 482.47) um, the filling stub beside
   the pad of clknet_0__00459_'s load, whose pad stood 0.01 um from its own
   jog's column. Sign-off's routing check on this layout (``--only
   routing``) found nothing but the pending row of run 055's via fault.
3. With a pin's pad clear of its own jog: the final layouts, scripts of
   commit 22e9e14, digests b72b6a7db33a (1.6) and eef79fba2024 (1.7).
   Release 1.7's trunk stage wrote the same database as in its second
   layout, since the new check changed none of its plans, so the later
   stages were not redone and its second layout is its final one.

The third layouts, from the flow's reports:

================================  ====================  ====================
Figure                            Release 1.6           Release 1.7
================================  ====================  ====================
rule nets, drawn in each round    301 to 318, all       286 to 297, all
balance rounds, all changing      6, 2 changes in 5     6, 6 changes in 5
pads joined, last plan            0 (1 in two earlier)  0
notches filled                    0                     0
router violations                 0                     0
clk_core latest / skew, trunk     2.373 / 0.219 ns      2.378 / 0.461 ns
clk_core latest / skew, ECO       2.436 / 0.226 ns      2.443 / 0.495 ns
setup / hold after the ECO        +0.443 / +0.072 ns    +0.022 / +0.068 ns
================================  ====================  ====================

Neither release's balancing settled within six rounds. In release 1.7
_00462_, _00460_ and _00451_ moved by 0.2 to 0.38 ns a buffer, and round 6
repeated round 3's state. Both results pass the insertion and skew limits;
why one buffer moves these gated trees so far (their plans change round each
new buffer) was not looked into further, and is listed in the README.

Own checks on the final layouts (``signoff/own_checks.sh`` with the spare
check; the pending rows of the clock-layer miss were still in the list, so
clock_layers read as passing but listed)::

    release 1.6
    PASS  clock_insertion_core  2.580 ns against 2.7 ns
    PASS  clock_skew_core  0.323 ns against 0.6 ns
    PASS  clock_insertion_fe  1.475 ns against 2.7 ns
    PASS  clock_skew_fe  0.156 ns against 0.6 ns
    ...   clock_layers  100.00% of 88751 um of 314 trunk nets (0 unrouted, 0.0 um off the rule)
    PASS  top_layers, utilization (53.3%), scan_shift (8 chains), spares (192.7 um)

    release 1.7
    PASS  clock_insertion_core  2.566 ns against 2.7 ns
    PASS  clock_skew_core  0.544 ns against 0.6 ns
    PASS  clock_insertion_fe  1.382 ns against 2.7 ns
    PASS  clock_skew_fe  0.154 ns against 0.6 ns
    ...   clock_layers  100.00% of 85465 um of 290 trunk nets (0 unrouted, 0.0 um off the rule)
    PASS  top_layers, utilization (53.4%), scan_shift (8 chains), spares (192.3 um)

The clock-layer check's damaged copies of the final layouts (``make
GRADE=... check-clock-layers-fault``, run after run 057) fail as they
must::

    release 1.6  detour copy    FAIL clock_layers 99.94% (50.0 um off the rule)
    release 1.6  gate-net copy  FAIL clock_layers 98.74% (1123.7 um off the rule)
    release 1.7  detour copy    FAIL clock_layers 99.94% (50.0 um off the rule)
    release 1.7  gate-net copy  FAIL clock_layers 99.97% (27.3 um off the rule)

The rows clock_layers, pda_eco2:routing, pda_eco2:drc and pda_eco2:record
left signoff/pending (commit ff7ae61).

Sign-off with --record
----------------------

``signoff run signoff/pda_eco2.toml --record -j 6`` and the same for
signoff/pda_150_spare.toml, side by side from 01:43 UTC, on the working
tree of commit ff7ae61. (The sign-off refuses ``--record`` together with
``--release``.) Both end ``SIGNOFF PASS ... 31 passed; not applicable:
rebuilt, levels, record``, and their figures went to runs/signoff.csv:

================================  ====================  ====================
Figure                            Release 1.6           Release 1.7
================================  ====================  ====================
setup, func, slow corner          +0.448 ns             +0.023 ns
hold                              +0.072 ns             +0.068 ns
IR drop, VDD / VSS                0.091% / 0.047%       0.058% / 0.056%
power, workload, typical          34.79 mW              38.59 mW
mutants, all / control            28 of 30, 16 of 20    28 of 30, 16 of 20
DRC, LVS, antennas, routing       clean                 clean
equivalence                       5,228 registers       5,228 registers
synthesized cells                 31,678                31,847
================================  ====================  ====================

The surviving mutants are those of earlier runs (verification document).

A clean clone of commit ff7ae61, with build/ linked to an empty folder, ran
``make kit eco1-src eco2-src``, ``make floorplan``, then ``make
pda_eco2-final`` and ``make pda_150_spare-final`` side by side from 01:47
UTC beside the two sign-offs, and ``make -s release-digests-check
release-digests-fault``. Both layouts came out at the working build's
digests by 02:12, and each changed copy failed::

    PASS build/pda_eco2/final/pda.def b72b6a7db33a
    PASS build/pda_150_spare/final/pda.def eef79fba2024
    FAIL build/pda/faults/digest_b72b6a7db33a.def 593757815397, signed off b72b6a7db33a
    FAIL build/pda/faults/digest_eef79fba2024.def bc006a3639b7, signed off eef79fba2024

The ``--release`` sign-offs of the same layouts were started in the working
build at 02:36 and stopped a minute later, in favour of run 057, which runs
them inside ``make signoff`` from a clean checkout.
