# pda: phase-difference autofocus estimator

`pda` estimates the residual phase error of a SAR azimuth history. It takes
corner-turned histories of range bins, 512 pulses each, on a 32-bit
AXI4-Stream at 100 MHz, and after every pass returns updated quadratic, cubic
and quartic phase coefficients on a 32-bit AXI4-Stream at 133 MHz. It is a
flat hard block in IHP SG13G2 with seven two-port 256x32 SRAMs, built for a
15-year space mission grade. Every release since 1.3 is a drop-in on the
same outline and pins.

<img src="doc/img/pda_150_spare.png" width="400" alt="release 1.7 after routing">

Release 1.7 after routing (run 054, commit 781052c), with the history banks in the west
column and the FFT banks and the accumulator in the east column.

## Status

Release 1.6 (`pda_eco2`, 133 MHz) and release 1.7 (`pda_150_spare`, the
150 MHz grade on the kit's cell Liberty) are the current releases. Both
were laid out again in run 054 so that every clock net above the last
buffer level, the tap nets and the nets into the unit clock gates included,
keeps to the trunk's rule; release 1.6 is now a layout of its own on
release 1.2's floorplan, no longer a metal fix on release 1.5.

Neither release is signed off. The trunk stage draws every new net, but
a few nets of the gated trees' lower levels find no TopMetal1 corridor in
the central channel and go to the router, so the clock-layer measurement
reads 99.96% (release 1.6) and 99.99% (release 1.7) after three attempts
(run 054); the miss is listed in signoff/pending. Release 1.7 otherwise
passes: SIGNOFF PASS with `--release` and every other own check (run 055).
Release 1.6 also misses the clock insertion delay (2.723 ns against
2.7 ns), and its sign-off fails on one pair of TopVia1 cuts 0.1 um apart on
a net into a clock gate and on its record, which holds the earlier layout's
figures (run 055, listed in signoff/pending). Release 1.6's earlier layout,
the metal fix on release 1.5 (final DEF ecbf4ab5f48b), and release 1.7's
(b55c15d6b36d) were signed off on the narrower set of clock nets and rebuild
at commit 7862356.

Release 1.8 (`pda_lp`), the power recovery of the 133 MHz block, is in
work and not signed off: release 1.6's power is broken down (run 051, on
release 1.6's earlier layout) and its bank gates pass the bench on the RTL
(run 053); it has no layout yet.

## Targets and results

Both current releases are timed on the kit's cell Liberty (revision 0.1.4)
at every corner. The figures are those of run 055, the sign-offs of the layouts of commit 781052c in the working build, and of the flow's own checks on them. The earlier releases' figures are in the
[releases document](doc/releases.rst).

| Target | Limit | 1.6, 133 MHz (`pda_eco2`) | 1.7, 150 MHz (`pda_150_spare`) |
|---|---|---|---|
| setup, func, slow corner, derated | >= 0 | +0.278 ns | +0.013 ns |
| hold, fast corner | >= 0 | +0.076 ns | +0.085 ns |
| insertion delay, clk_core / clk_fe | <= 2.7 ns | **2.723** / 1.460 ns, missed | 2.458 / 1.364 ns |
| skew, clk_core / clk_fe | <= 0.6 ns | 0.283 / 0.171 ns | 0.553 / 0.137 ns |
| clock wire above the last buffer level on Metal5 and TopMetal1 at 2x width | 100% | **99.96%** (324 nets, 39.5 um off), missed | **99.99%** (279 nets, 10.9 um off), missed |
| static IR drop, worse rail | <= 3% | 0.091% | 0.060% |
| bin cycles, level 0 | <= 1,450 | 1,317 | 1,316 |
| outline, pins, pin order | release 1.3's | unchanged | unchanged |
| DRC, LVS, antennas, equivalence | clean | **one TopVia1 fault**; LVS, antennas, equivalence clean | clean |
| scan chains | intact | 8 intact | 8 intact |
| power, workload, typical corner | | 34.9 mW | 38.5 mW |
| spare cells, spare check | pass | 1,089 in 53 clusters, pass | 1,089 in 53 clusters, pass |
| mutants, all / control | 26 of 30, 14 of 20 | 28 of 30, 16 of 20 | 28 of 30, 16 of 20 |
| sign-off command | SIGNOFF PASS | FAIL: routing, drc, record | PASS with `--release` |
| final DEF digest | | 6b98c73e2d12 | 346b6f518237 |

## Building and testing

The project needs the sign-off command `signoff`, which judges every
result, and the tools that [tools/](tools/) names (its
[README.rst](tools/README.rst) gives their versions and the tool of each
step), with OpenROAD, KLayout, Verilator, Python 3 with NumPy and pytest,
and the IHP SG13G2 kit in `$PDK_ROOT`.

The test command, which CI runs on every landing:

    make ci

It runs the model tests, sign-off's lock, design and bench checks of every
configuration (release 1.8's included), mutants and coverage on the RTL of
releases 1.6 and 1.7, the testbench's own checks, and the flow of releases
1.2, 1.6 and 1.7 through placement with the floorplan and spare checks,
equivalence and the early sign-off, in seven lanes (tests/ci.sh). In a
fresh clone with an empty HOME, CI passed its 33 steps in 1,128 s on an
idle machine (commit 8699486), and 32 steps in 1,698 s beside the release
build, before the mutants had 6 jobs (commit 09406ff, run 052). Its flow
lane now lays out release 1.6 in place of release 1.5: in a fresh clone of
commit 20c2e11 with an empty HOME, CI passed its 31 steps in 805 s beside
the clean clone's two layouts (run 055).

The release build, from a clean checkout:

    make signoff

It lays out releases 1.6 and 1.7 and holds each final DEF to its digest,
signs both off with `--release` and their own checks, runs the
forced-upset tests, writes both hand-offs into build/handoff and
build/handoff-pda_150_spare and checks them. Its steps run in lanes of one
make, each with its log, time and peak memory in build/steps. Releases 1.2
to 1.5 and release 1.6's earlier layout, the metal fix on release 1.5,
rebuild to their digests with `make signoff` at commit 7862356; at later
commits the flow lays them out with the current clock rule. The current recipe has not run as one command: run 055 ran its sign-off
steps on the working build's layouts, and a clean clone rebuilt both
layouts to their digests.

| Target | What it does |
|---|---|
| `make synth`, `place`, `cts`, `route`, `eco`, `final` | the flow by stage, each redone only when its inputs change |
| `make pda_eco2-TARGET`, `pda_150_spare-TARGET` | any target for release 1.6 or 1.7 in its own build folder |
| `make handoff`, `make pda_150_spare-handoff` | the views of release 1.6 and of release 1.7 |
| `make release-digests` | releases 1.6 and 1.7 rebuilt and held to their DEF digests |
| `make equivalence`, `make floorplan-check`, `make early` | equivalence, floorplan and scan targets, early sign-off on the placed design |
| `make own-checks`, `make own-checks-faults` | the own layout checks, and each on a damaged copy, which must fail |

Build results go to `build/`, which may be a link to a cache folder, and
nothing in it is committed.

## Documents

[doc/spec.rst](doc/spec.rst) is the specification. Beside it are the
[interface specification](doc/interface.rst), the
[integration notes](doc/integration.rst) with the hand-off views,
[verification](doc/verification.rst), the
[design review](doc/design_review.rst) and the
[releases](doc/releases.rst). [runs/](runs/) holds the table of runs, a
record of each run that decided something, and the sign-off record.

## Open items

- The clock-layer rule misses in both releases: the trunk stage leaves
  three nets of release 1.6's gated trees and one of release 1.7's without
  a TopMetal1 corridor, and the router puts part of them on narrow
  TopMetal1 and Metal4 (99.96% and 99.99%, after three attempts; run 054,
  signoff/pending).
- On the earlier layouts of releases 1.6 and 1.7, the flow's port-path
  figures lay within 1 ps of sign-off's on 327 and 380 of 528; the rest, up
  to 30 ps, came from the layout tool's own delay calculation (run 050).
  They were not compared on the new layouts.
- The ECO stage reads the port budgets as sign-off does only under a switch,
  which release 1.8 will set; earlier stages keep the layout tool's reading
  (run 050).
- Release 1.7's setup margin is 13 ps at sign-off (run 055).
- Release 1.4 misses setup by 6.7 ps on the kit's cell Liberty and is
  superseded by release 1.7 (signoff/pending, run 038).
- Sign-off's gate simulation cannot take the forced-upset test; own netlist
  runs stand in (signoff/pending, verification document, section
  "Release 1.6").
- An upset of the pass's level register after its load is not covered
  (verification document, section "Release 1.6").
- Release 1.6's new layout changes every mask, base layers included, so
  wafers made from release 1.5 cannot take it.
- The spare flip-flops and their leaves took 1.72 mW on the workload on
  release 1.6's earlier layout (run 051); release 1.8 gates them.
- The register banks of run 051 were listed with an open synthesis tool;
  the project's own was not tried for it (tools/README.rst).
- The grade's random-start resets run at one phase, and some reset windows
  are not stepped through the clk_fe offsets (run 045).
- The area targets against release 1.1 are missed by a little (4,999 cells,
  5.58%; runs 027 and 029).
- Release 1.3's and release 1.7's changed lines are held by planted faults,
  not by drawn mutants, and two mutant survivors stay (verification
  document, sections "Release 1.3" and "Mutant survivors").
- Density rules, ATPG and chip-level checks were not run, and the bench runs
  in functional mode only (verification document, section "Not covered").
- `make signoff` has not run as one command on the new layouts: run 055
  signed them off by its steps in the working build, and a clean clone
  rebuilt both layouts to their digests (run 055). Before, run 052 failed on
  a missing prerequisite, since added.
- Release 1.8's flow steps will need a CI lane of their own; the flow lane
  takes about 1,040 s of the 20 minutes (run 052).
