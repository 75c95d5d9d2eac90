040: release 1.5, spare cells, from a clean checkout
===================================================

Run 040 is the build of release 1.5: a clean checkout of commit 86893a6
beside the locked files, with build/ a link to an empty cache folder.
``make signoff SIGNOFF_CORES=8`` took 105 minutes. It rebuilt release 1.2's
flow, release 1.3's ECO, the 150 MHz grade and release 1.5 from synthesis,
and all four came out with their signed-off digests, although the shared
scripts now carry the spare switch. Each changed copy failed the digest
check, as it must::

    PASS build/pda/final/pda.def 47f6979aa26e
    PASS build/eco1/final/pda.def a98eb82afbdc
    PASS build/pda_150/final/pda.def 67b85645d6a9
    PASS build/pda_spare/final/pda.def 09cb6f32e49e
    FAIL build/pda/faults/digest_09cb6f32e49e.def 3d3579a74a92, signed off 09cb6f32e49e
    SIGNOFF PASS pda: 30 passed; not applicable: frozen, rebuilt, levels, faults
    8 passed, 0 failed
    SIGNOFF PASS pda_eco1: 32 passed; not applicable: rebuilt, levels
    8 passed, 0 failed
    SIGNOFF PASS pda_150: 31 passed; not applicable: rebuilt, levels, faults
    8 passed, 0 failed
    SIGNOFF PASS pda_spare: 31 passed; not applicable: rebuilt, levels, faults
    9 passed, 0 failed

(the "passed, 0 failed" lines are each level's own checks, with the spare
check on release 1.5). Release 1.5's final DEF has run 039's digest, and its
sign-off compared its figures with run 039's record, so the figures are
those of record 039.

``make handoff`` (release 1.5), ``make handoff RELEASE=1.3``, ``make handoff
RELEASE=1.2`` and ``make pda_150-handoff`` wrote the four sets of views in
about 4 minutes, and each read back. Release 1.5's LEF, netlist and DEF have
the same digests as the hand-off of run 039's build. ``make handoff-pins``
found release 1.5's LEF and the grade's equal to release 1.3's in size and
pins (95 pins, 0 differences each), and failed on the copy with clk_core
moved by a site. ``make handoff-compare`` listed 340, 342 and 334 of the 366
arcs moved by more than 1 ps from release 1.3 to release 1.5 at the slow,
typical and fast corners, the largest 0.69 ns on scan_out[6] (integration
notes, section "Release 1.5: spare cells"). Timed alone, the netlist, SPEF
and hand-off SDC give setup 0.640, 2.103 and 2.862 ns and hold 0.272, 0.146
and 0.076 ns in func at the slow, typical and fast corners.

``signoff run signoff/pda_spare.toml --release -j 8`` on the same build,
with its own output folder, ended::

    PASS  frozen       4 of 4 items passed
    PASS  slack        39 of 39 items passed
    PASS  record       21 of 21 items passed
    SIGNOFF PASS pda_spare: 31 passed; not applicable: rebuilt, levels, faults

signoff/pending is empty, so release 1.5 is signed off.

The picture doc/img/pda_spare.png is run 039's layout, whose DEF this build
rebuilt byte for byte. The density rules of the DRC deck, ATPG and
chip-level checks with the views were not run.
