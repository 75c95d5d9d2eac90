041: release 1.6, the first metal-only layout
=============================================

Run 041 is the first build of ``pda_eco2``: the guard against a stored level
of 3 mapped onto spare cells of release 1.5's final database (specification,
section "Release 1.6: guard against a stored level of 3"). It was built by
``make eco2-final`` in build/eco2 at commit 16466ed's scripts, after the base
had been checked against release 1.5's digest (09cb6f32e49e).

The patched copy passed the locked bench (16 of 16 items) before any layout.
The forced-upset test passed on release 1.6's RTL (6 of 6 cases) and failed
as it must on release 1.5's RTL and final netlist: every upset of a first bin
started units at level 3 and gave a header of level 3, and an upset of a
later bin ran that bin's product pass as at level 2. Six hand-made mutants
of the guard were caught, and the locked bench passed all six, which is why
they exist.

The mapping took one AND2, one OR2 and one inverter of cluster 49, next to
the pass's level register, and moved pda_product's level loads onto the
pass's buffered level nets. Equivalence of the mapped netlist with the
patched RTL held, on the final database and on the placed one. The edit
stage rerouted 12 nets, all 38,631 others held as special wiring in the
scratch session, which routed them in about 40 s with no violation and no
antenna. The mask list held Metal1 to Metal5 and Via1 to Via4, nothing below
Metal1.

Sign-off failed on one group. The product's level loads sit about 620 um
from the nearest copy of the pass's level, and the two nets that took them
ran about 1,200 um on one buffer each::

    FAIL  electrical   17 of 19 items passed
            fail slew/func/slow_1p08V_125C: 9 pins over; worst _49734_/B 1.103 ns (at most 1), _49733_/A1 1.103 ns (at most 1)

Frozen (ports, pins, pin order, outline, base layers, clock tree) and the
goals passed, as did timing (setup +0.640 ns, hold +0.077 ns), DRC, LVS,
equivalence, the RTL proof and the gate simulation. The two faults of the
configuration failed for a reason of the run, not of the design: the fault
copy rebuilt the patched copy over the planted mutant, because the make
include had changed since the copy was written. Their build now writes the
patched copy first.

Fix, in run 042: loads farther than 250 um from every copy of the pass's
level take a spare inverter fed from the opposite literal, chosen to split
the way evenly (both inverters of cluster 29), so no net of the fix runs the
whole distance on one driver.
