# pda: phase-difference autofocus estimator

`pda` estimates the residual phase error of a SAR azimuth history. It takes
corner-turned histories of range bins, 512 pulses each, on a 32-bit
AXI4-Stream at 100 MHz, and after every pass returns updated quadratic, cubic
and quartic phase coefficients on a 32-bit AXI4-Stream at 133 MHz. It is a
flat hard block in IHP SG13G2 with seven two-port 256x32 SRAMs, built for a
15-year space mission grade. Every release since 1.3 is a drop-in on the
same outline and pins.

<img src="doc/img/pda_150_spare.png" width="400" alt="release 1.7 after routing">

Release 1.7 after routing (run 047), with the history banks in the west
column and the FFT banks and the accumulator in the east column.

## Status

Release 1.6 (`pda_eco2`, 133 MHz) and release 1.7 (`pda_150_spare`, the
150 MHz grade on the kit's cell Liberty) are the current releases. Both are
signed off: SIGNOFF PASS with `--release` and their own checks in the
release build of commit f918fbc (run 052), in which every release from 1.2
to 1.7 rebuilt to its DEF digest and the hand-offs of releases 1.2, 1.3,
1.6 and 1.7 were written and read back.

That release build is not closed. Its one command failed on the sign-offs
of releases 1.4 and 1.5, which started before release 1.3's final DEF, the
start of their frozen tables, existed. With that prerequisite added (commit
cdf6e80) both passed when run again beside the build, with their hand-offs
and the hand-off checks, but the fixed recipe has not yet run whole.

Release 1.8 (`pda_lp`), the power recovery of the 133 MHz block, is in
work and not signed off: release 1.6's power is broken down (run 051) and
its bank gates pass the bench on the RTL (run 053); it has no layout yet.

## Targets and results

Both current releases are timed on the kit's cell Liberty (revision 0.1.4)
at every corner. The figures are those of the release build of run 052
(commit f918fbc), which equal the working builds' of runs 042 and 047. The
earlier releases' figures are in the [releases document](doc/releases.rst).

| Target | Limit | 1.6, 133 MHz (`pda_eco2`) | 1.7, 150 MHz (`pda_150_spare`) |
|---|---|---|---|
| setup, func, slow corner, derated | >= 0 | +0.640 ns | +0.002 ns |
| hold, fast corner | >= 0 | +0.077 ns | +0.083 ns |
| insertion delay, clk_core / clk_fe | <= 2.7 ns | 2.383 / 1.544 ns | 2.481 / 1.330 ns |
| skew, clk_core / clk_fe | <= 0.6 ns | 0.283 / 0.141 ns | 0.487 / 0.130 ns |
| clock wire above the last buffer level on Metal5 and TopMetal1 at 2x width | 100% | 100.00% (297 nets) | 100.00% (280 nets) |
| static IR drop, worse rail | <= 3% | 0.060% | 0.058% |
| bin cycles, level 0 | <= 1,450 | 1,317 | 1,316 |
| outline, pins, pin order | release 1.3's | unchanged | unchanged |
| DRC, LVS, antennas, equivalence | clean | clean | clean |
| scan chains | intact | 8 intact | 8 intact |
| power, workload, typical corner | | 34.4 mW | 38.6 mW |
| spare cells, spare check | pass | 1,089 in 53 clusters, 5 used, pass | 1,089 in 53 clusters, pass |
| final DEF digest | | ecbf4ab5f48b | b55c15d6b36d |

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
1.2, 1.5 and 1.7 through placement with the floorplan and spare checks,
equivalence and the early sign-off, in seven lanes (tests/ci.sh). In a
fresh clone with an empty HOME, CI passed its 33 steps in 1,128 s on an
idle machine (commit 8699486), and 32 steps in 1,698 s beside the release
build, before the mutants had 6 jobs (commit 09406ff, run 052).

The release build, from a clean checkout:

    make signoff

It rebuilds releases 1.2 to 1.7 to their DEF digests, signs each off with
its own checks (releases 1.6 and 1.7 with `--release`), runs the
forced-upset tests, judges release 1.4 again on the kit's cell Liberty,
writes every hand-off into build/handoff* and checks them. Its steps run in
lanes of one make, each with its log, time and peak memory in build/steps
(runs 049 and 052). Run 052 took 3 h 56 min on this machine's 15 cores with
three sign-offs at once.

| Target | What it does |
|---|---|
| `make synth`, `place`, `cts`, `route`, `eco`, `final` | the flow by stage, each redone only when its inputs change |
| `make pda_150_spare-TARGET`, `pda_spare-TARGET`, `pda_150-TARGET` | any target for release 1.7, 1.5 or 1.4 in its own build folder |
| `make eco1-final`, `make eco2-final` | release 1.3's ECO and release 1.6's metal fix |
| `make handoff`, `make pda_150_spare-handoff` | the views of release 1.6 and of release 1.7 (`RELEASE=1.2`, `1.3` or `1.5` for earlier ones) |
| `make release-digests` | every release rebuilt and held to its DEF digest |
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

- The flow's port-path figures lie within 1 ps of sign-off's on 380 of 528
  (release 1.7) and 327 of 528 (release 1.6); the rest, up to 30 ps, come
  from the layout tool's own delay calculation (run 050).
- The ECO stage reads the port budgets as sign-off does only under a switch,
  which release 1.8 will set; earlier stages keep the layout tool's reading
  (run 050).
- Release 1.7's setup margin is 2 ps at sign-off (run 047).
- Release 1.4 misses setup by 6.7 ps on the kit's cell Liberty and is
  superseded by release 1.7 (signoff/pending, run 038).
- Sign-off's gate simulation cannot take the forced-upset test; own netlist
  runs stand in (signoff/pending, verification document, section
  "Release 1.6").
- An upset of the pass's level register after its load is not covered
  (verification document, section "Release 1.6").
- A metal fix's mask count follows the old wiring of its nets: release 1.6
  needs nine masks (run 043).
- The spare flip-flops and their leaves take 1.72 mW on the workload
  (run 051); release 1.8 gates them.
- The register banks of run 051 were listed with an open synthesis tool;
  the project's own was not tried for it (tools/README.rst).
- The grade's random-start resets run at one phase, and some reset windows
  are not stepped through the clk_fe offsets (run 045).
- Two of release 1.6's hand-off arcs moved from release 1.5 for a cause that
  was not traced (run 043).
- The area targets against release 1.1 are missed by a little (4,999 cells,
  5.58%; runs 027 and 029).
- Release 1.3's and release 1.7's changed lines are held by planted faults,
  not by drawn mutants, and two mutant survivors stay (verification
  document, sections "Release 1.3" and "Mutant survivors").
- Density rules, ATPG and chip-level checks were not run, and the bench runs
  in functional mode only (verification document, section "Not covered").
- `make signoff` has not passed as one command; run 052 failed on a
  missing prerequisite, since added (run 052).
- Release 1.8's flow steps will need a CI lane of their own; the flow lane
  takes about 1,040 s of the 20 minutes (run 052).
