# pda: phase-difference autofocus estimator

`pda` estimates the residual phase error of a SAR azimuth history. It takes
corner-turned histories of range bins, 512 pulses each, on a 32-bit
AXI4-Stream at 100 MHz, and after every pass returns updated quadratic, cubic
and quartic phase coefficients on a 32-bit AXI4-Stream at 133 MHz. It is a
flat hard block in IHP SG13G2 with seven two-port 256x32 SRAMs, built for a
15-year space mission grade. Every release since 1.3 is a drop-in on the
same outline and pins.

<img src="doc/img/pda_150_spare.png" width="400" alt="release 1.7 after routing">

Release 1.7 after routing (run 058, commit 5f00ba3), with the history banks in the west
column and the FFT banks and the accumulator in the east column.

## Status

Release 1.6 (`pda_eco2`, 133 MHz) and release 1.7 (`pda_150_spare`, the
150 MHz grade on the kit's cell Liberty) are the current releases, both
laid out in run 058 on release 1.2's outline and pins. Every clock net
above the last buffer level keeps to the trunk's rule (100.00% on both),
and the lower middle SRAM of each column stands one row (3.78 um) below the
upper one, so that no two SRAMs abut.

Both are signed off. In run 058 each passed the sign-off command with
`--record` and every own check. A clean checkout of commit 5f00ba3 then ran
`make signoff` as one command (run 059, 39 minutes): both layouts
rebuilt to their digests, both passed with `--release` (32 checks), with
every own check and the forced-upset runs, and both hand-offs were written,
read back and checked.

The layouts of run 056 (commit ff7ae61, digests b72b6a7db33a and
eef79fba2024) are withdrawn: their middle SRAMs abut, and the kit's main
deck marks NW.b and M2.b along the shared edge, which the sign-off command,
reading each SRAM as a black box, does not judge. The own check macro_gaps
now runs the kit's decks there (signoff/pending; design review, finding F-16).
Release 1.6's earlier layout, the metal fix on release 1.5 (final DEF
ecbf4ab5f48b), and release 1.7's (b55c15d6b36d) were signed off on a
narrower set of clock nets and rebuild at commit 7862356.

Release 1.8 (`pda_lp`), the power recovery of the 133 MHz block, is in
work and not signed off: release 1.6's power is broken down (run 051, on
release 1.6's earlier layout) and its bank gates pass the bench on the RTL
(run 053); it has no layout yet.

## Targets and results

Both current releases are timed on the kit's cell Liberty (revision 0.1.4)
at every corner. The figures are those of run 058: the sign-offs with
`--record` of the layouts of commit 5f00ba3 in the working build, and the
flow's own checks on them. Run 059's release build gave the same figures
for the same layouts, all but the simulation's run time, and the hand-off
views give them too. The earlier releases' figures are in the
[releases document](doc/releases.rst).

| Target | Limit | 1.6, 133 MHz (`pda_eco2`) | 1.7, 150 MHz (`pda_150_spare`) |
|---|---|---|---|
| setup, func, slow corner, derated | >= 0 | +0.650 ns | +0.021 ns |
| hold, fast corner | >= 0 | +0.086 ns | +0.072 ns |
| insertion delay, clk_core / clk_fe | <= 2.7 ns | 2.370 / 1.579 ns | 2.523 / 1.478 ns |
| skew, clk_core / clk_fe | <= 0.6 ns | 0.290 / 0.235 ns | 0.472 / 0.244 ns |
| clock wire above the last buffer level on Metal5 and TopMetal1 at 2x width | 100% | 100.00% (285 nets) | 100.00% (300 nets) |
| static IR drop, worse rail | <= 3% | 0.056% | 0.090% |
| bin cycles, level 0 | <= 1,450 | 1,317 | 1,316 |
| outline, pins, pin order | release 1.3's | unchanged | unchanged |
| DRC, LVS, antennas, equivalence | clean | clean | clean |
| the kit's main deck and extra rules between SRAMs (own check macro_gaps) | no marker | none, gap 3.78 um | none, gap 3.78 um |
| scan chains | intact | 8 intact | 8 intact |
| power, workload, typical corner | | 34.9 mW | 38.6 mW |
| spare cells, spare check | pass | 1,089 in 53 clusters, pass | 1,089 in 53 clusters, pass |
| mutants, all / control | 26 of 30, 14 of 20 | 28 of 30, 16 of 20 | 28 of 30, 16 of 20 |
| sign-off command | SIGNOFF PASS | PASS with `--release` (run 059) | PASS with `--release` (run 059) |
| final DEF digest | | 999f82ab166f | 054faa817bb3 |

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
idle machine (commit 8699486). In a fresh clone of commit c484214 with an
empty HOME, CI passed its 31 steps in 960 s beside the release build
(run 057), and in a fresh clone of commit 5f00ba3 in 481 s, again beside
the release build (run 059).

The release build, from a clean checkout:

    make signoff

It lays out releases 1.6 and 1.7 and holds each final DEF to its digest,
signs both off with `--release` and their own checks, runs the
forced-upset tests, writes both hand-offs into build/handoff and
build/handoff-pda_150_spare and checks them. Its steps run in lanes of one
make, each with its log, time and peak memory in build/steps. Releases 1.2
to 1.5 and release 1.6's earlier layout, the metal fix on release 1.5,
rebuild to their digests with `make signoff` at commit 7862356; at later
commits the flow lays them out with the current clock rule and floorplan.
Run 059 ran the recipe as one command from a clean checkout of commit
5f00ba3: 10 of 10 steps passed in 39 minutes (build/steps/summary.txt).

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

- The balancing of the gated trees on the drawn trunk does not always
  settle within its six rounds: in release 1.6 it changed one tree in each
  of rounds 2 to 5 and stopped at the limit, while release 1.7's settled in
  round 3 (run 058). Both releases meet the insertion and skew limits,
  release 1.7's clk_core skew with 128 ps to spare.
- Every layout before run 058, releases 1.1 to 1.5 included, was made by a
  floorplan stage that put the middle SRAMs back to back, and so carries
  the NW.b and M2.b markers of run 056's layouts (releases document); only
  run 056's two GDS were checked, and the earlier releases are not laid
  out again.
- Sign-off's drc reads each SRAM as a black box and cannot judge two
  SRAMs against each other, and with `--release` it leaves the kit's extra
  rules out on a design of this size. The own check macro_gaps runs the
  kit's main deck and extra rules on the space between the SRAMs, and the
  `--record` sign-off of the same layout runs the extra rules on the whole
  die (signoff/pending, row drc_between_macros). Run in deep mode on the
  whole die, the extra rules mark 6 M2.c1 inside the row decoders of
  u_hist_1_0 and u_fft_1 on both releases; flat, as sign-off runs them, on
  cuts over those SRAMs they mark none, and deep mode on the kit's SRAM
  alone marks none (run 058). Not traced further.
- On the earlier layouts of releases 1.6 and 1.7, the flow's port-path
  figures lay within 1 ps of sign-off's on 327 and 380 of 528; the rest, up
  to 30 ps, came from the layout tool's own delay calculation (run 050).
  They were not compared on the new layouts.
- The ECO stage reads the port budgets as sign-off does only under a switch,
  which release 1.8 will set; earlier stages keep the layout tool's reading
  (run 050).
- Release 1.7's setup margin is 21 ps at sign-off (run 058).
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
- Release 1.8's flow steps will need a CI lane of their own; the flow lane
  takes about 1,040 s of the 20 minutes (run 052).
