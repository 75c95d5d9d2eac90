# pda: phase-difference autofocus estimator

`pda` estimates the residual phase error of a SAR azimuth history. It takes
corner-turned histories of range bins, 512 pulses each, on a 32-bit
AXI4-Stream at 100 MHz, and after every pass returns updated quadratic, cubic
and quartic phase coefficients on a 32-bit AXI4-Stream at 133 MHz. It is a
flat hard block in IHP SG13G2 with seven two-port 256x32 SRAMs, built for a
15-year space mission grade (end-of-life derate, tightened transition
limits). The 150 MHz speed grade (release 1.7, `pda_150_spare`, after
release 1.4, `pda_150`) and the releases with spare cells for metal-only
fixes (`pda_spare`, `pda_eco2`) are drop-ins on the same outline and pins.

<img src="doc/img/pda_spare.png" width="400" alt="pda with spare cells after routing">

Release 1.5 after routing (run 039), with the history banks in the west
column and the FFT banks and the accumulator in the east column.

## Status

Release 1.7 (`pda_150_spare`), the 150 MHz grade with release 1.6's
function and release 1.5's spare cells, timed on the kit's cell Liberty
(revision 0.1.4), is signed off: SIGNOFF PASS with its record, own checks 9 of 9 (run 047,
scripts of commit a57e7de), and SIGNOFF PASS with `--release` on the release
build of commit 5349f52 (run 048). It
supersedes release 1.4 (`pda_150`), which was signed off on the open flow's
copies of the cell Liberty (0.1.3) and misses setup by 6.7 ps on the kit's
files; `make signoff` still judges it there, with the miss in
signoff/pending.

Release 1.6 (`pda_eco2`), the metal-only fix on release 1.5's base layers,
is the signed-off 133 MHz release (run 042), and `make handoff` writes its
views. Releases 1.5, 1.3 and 1.2 stay signed off. `make signoff` from a clean
checkout of commit f06d786 rebuilt releases 1.2 to 1.6 to their DEF digests
and signed each off again (run 046); from a clean checkout of commit 5349f52 every release
from 1.2 to 1.7 rebuilt to its DEF digest and passed its sign-off and own
checks again (run 048, with the steps after release 1.3's sign-off run side
by side; see there). The items below are open.

## Targets and results

Releases 1.5 to 1.7 are timed on the kit's cell Liberty (revision 0.1.4),
release 1.4 on the open flow's copies (revision 0.1.3), and the bracket
gives run 038's timing of release 1.4 on revision 0.1.4. Release 1.5's
figures are those of run 039, release 1.6's of run 042, repeated by run 046,
release 1.4's of run 035, repeated by run 037, and release 1.7's of run 047.
Utilization is read on each final database by one method (runs 043 and 047).

| Target | Limit | 133 MHz, release 1.5 | 133 MHz, release 1.6 | 150 MHz, release 1.4 (superseded) | 150 MHz, release 1.7 |
|---|---|---|---|---|---|
| setup, func, slow corner, derated | >= 0 | +0.640 ns | +0.640 ns | +0.018 ns (-0.007) | +0.002 ns |
| hold, fast corner | >= 0 | +0.077 ns | +0.077 ns | +0.086 ns | +0.083 ns |
| hold into SRAM inputs, fast corner (`make sram-hold`) | >= 0 | not run | +0.077 ns | not run | +0.083 ns |
| insertion delay, clk_core / clk_fe | <= 2.7 ns | 2.383 / 1.544 ns | 2.383 / 1.544 ns | 2.406 / 1.583 ns | 2.481 / 1.330 ns |
| skew, clk_core / clk_fe | <= 0.6 ns | 0.282 / 0.141 ns | 0.283 / 0.141 ns | 0.488 / 0.315 ns | 0.487 / 0.130 ns |
| clock wire above the last buffer level on Metal5 and TopMetal1 at 2x width | 100% | 100.00% (297 nets) | 100.00% (297 nets) | 100.00% (233 nets) | 100.00% (280 nets) |
| static IR drop, worse rail | <= 3% | 0.060% | 0.060% | 0.058% | 0.058% |
| bin cycles, level 0 | <= 1,450 | 1,317 | 1,317 | 1,316 | 1,316 |
| outline, pins, pin order | release 1.3's | unchanged | unchanged | unchanged | unchanged |
| DRC, LVS, antennas, equivalence | clean | clean | clean | clean | clean |
| scan chains | intact | 8 intact | 8 intact | 8 intact | 8 intact |
| utilization on the final database, without the layout's buffers and delay cells | reported | 53.3% | 53.3% | 52.7% | 53.4% |
| power, workload, typical corner | | 34.4 mW | 34.4 mW | 36.1 mW | 38.6 mW |
| spare cells | about 950, about 2% | 1,089 (2.39%) in 53 clusters | 5 of them used | none | 1,089 in 53 clusters |
| spare check | pass | pass | pass | no spares | pass |
| metal fix: cells added, removed, moved / nets rerouted | 0 / derived bound | | 0, 0, 0 / 14 (at most 17) | | |
| masks changed | none below Metal1 | | Metal1 to Metal5, Via1 to Via4 | | |

The history, targets and results of every release are in
[doc/releases.rst](doc/releases.rst).

<img src="doc/img/pda_150_spare.png" width="400" alt="release 1.7 after routing">

Release 1.7 after routing (run 047), on the same floorplan.

## Building and testing

The project needs the installed tools that [tools/](tools/) names (its
[README.rst](tools/README.rst) gives the tool of each step), OpenROAD and
KLayout, Verilator, Python 3 with NumPy and pytest, the IHP SG13G2 kit in
`$PDK_ROOT`, and the sign-off command `signoff`, which judges every result.

The test command, which CI runs on every landing:

    make ci

It runs the model tests, sign-off's lock, design and bench checks of every
configuration (with mutants and coverage on the RTL of releases 1.6 and
1.7), the testbench's own checks, and the flow of releases 1.2, 1.5 and 1.7
through placement with the floorplan and spare checks, equivalence and the
early sign-off, and release 1.6's forced-upset test, early mapping and early
sign-off. The steps run in four lanes side by side (tests/ci.sh). In a fresh
clone of commit 274071a with an empty HOME, `bash .ci/run` passed its 30
steps in 773 s, with a release build running beside it; on the present
machine, in a fresh clone of commit 5349f52 beside three sign-offs of the
release build, in 1,217 s (run 048). The longest lane is release 1.7's
function checks with mutants (721 s and 1,151 s).

The release build, from a clean checkout to GDS:

    make signoff
    make handoff                 # release 1.6's views into build/handoff/
    make handoff RELEASE=1.5     # or 1.3 or 1.2, into build/handoff-1.5/ ...
    make pda_150_spare-handoff   # release 1.7's views into build/handoff-pda_150_spare/
    make pda_150-handoff         # release 1.4's views into build/handoff-pda_150/

`make signoff` rebuilds releases 1.2 to 1.7, checks their DEF digests with
`make release-digests` and runs the whole sign-off and the own checks on
each, with release 1.6's and release 1.7's forced-upset runs, and judges
release 1.4 again on the kit's cell Liberty. Only the misses in
`signoff/pending` are tolerated. From a clean checkout of commit f06d786,
with releases 1.2 to 1.6, it passed in 167 minutes with `SIGNOFF_CORES=8`
on a shared machine (run 046). With release 1.7 (run 048, commit 5349f52)
the digests took 75 minutes and one release's sign-off 50 minutes on this
machine, so the recipe's steps after release 1.3's sign-off were run as
separate calls of make side by side.

| Target | What it does |
|---|---|
| `make synth`, `place`, `cts`, `route`, `eco`, `final` | the flow by stage, each redone only when its inputs change |
| `make pda_150-TARGET`, `pda_spare-TARGET`, `pda_150_spare-TARGET` | any target for release 1.4, 1.5 or 1.7, in build/pda_150, build/pda_spare or build/pda_150_spare |
| `make eco1`, `make eco1-final` | release 1.3's ECO on release 1.2's final database |
| `make eco2-final`, `make eco2-signoff` | release 1.6's metal fix on release 1.5's checked final database, and its sign-off |
| `make eco2-upset`, `eco2-upset-mutants`, `eco2-masks`, `eco2-masks-trial` | the forced-upset test, its hand-made mutants, the masks the fix needs, and the fewest-layer routing trial |
| `make release-digests`, `make release-digests-fault` | releases 1.2 to 1.7 against their DEF digests, and a changed copy of each, which must fail |
| `make handoff-pins`, `make handoff-compare` | the hand-off abstracts against release 1.3's, and the timing arcs that moved |
| `make sram-hold`, `make sram-hold-fault` | hold of every path into an SRAM input on a hand-off's extraction, and the same with 0.5 ns more hold asked, which must fail |
| `make pda_150_spare-signoff-grade-spare` | release 1.7's sign-off, own checks and forced-upset runs at 6.666 ns |
| `make equivalence`, `make floorplan-check`, `make early` | equivalence, floorplan and scan targets, and early sign-off on the placed design |
| `make own-checks`, `make own-checks-faults` | the own layout checks, and each on a damaged copy, which must fail |
| `make report-clocks` | insertion delay, skew and clock transition per corner |
| `python3 model/gen_cases.py` | regenerates the testbench vectors from the reference model |

Build results go to `build/`, which may be a link to a cache folder, and
nothing in it is committed. The stage stamps hold the layout tool's thread
count, so a build made with another `LAYOUT_THREADS` is redone from
synthesis.

## Documents

[doc/spec.rst](doc/spec.rst) is the specification, with the floorplan, the
150 MHz grade and the spare cells. Beside it are the
[interface specification](doc/interface.rst), the
[integration notes](doc/integration.rst) with the hand-off views,
[verification](doc/verification.rst), the
[design review](doc/design_review.rst) and the
[releases](doc/releases.rst). [runs/](runs/) holds the table of runs, a
record of each run that decided something, and the sign-off record.

## Open items

- Release 1.7's setup margin is 2 ps at sign-off (+0.014 ns in the flow's
  own timing) on m_axis_tready to u_output.m_axis_tdata[3]: the trunk's
  second plan moved the arrivals below it after the trees had been
  balanced (run 047). Sign-off references the ready's input budget to one
  register's clock pin and the flow to the registers' mean arrival; the
  12 ps between the two readings were not traced. Its trunk needed a switch
  that only release 1.7 sets, since planning again changes the trunk of any
  layout that has a net left to the router.
- `make signoff` runs its seven sign-offs one after another. In run 048
  one release's sign-off took 47 to 50 minutes (DRC alone 45 minutes of
  release 1.3's), so the whole recipe would take about six hours on this
  machine; its steps after release 1.3's were run side by side by hand.
  Five sign-offs at once ran out of the machine's 47 GB and one was killed
  and run again. The recipe has no lanes of its own yet.
- CI's 20-minute aim is missed by 17 s on the present machine (1,217 s
  beside three sign-offs, run 048); no run on an idle machine was made.
  Release 1.7's function checks with mutants are the longest lane.
- Release 1.4 misses setup by 6.7 ps at the slow corner on the kit's cell
  Liberty (0.1.4), on which `make signoff` also judges it (run 038's figure
  and cause in signoff/pending). It is superseded by release 1.7 and not
  signed off on the kit's current Liberty; it stays rebuildable at its
  digest.
- The forced-upset test runs at 6.666 ns on a copy of its testbench with one
  patched line, in functional simulation without cell delays; sign-off's
  gate simulation cannot take it (next item).
- Sign-off's gate simulation cannot take release 1.6's forced-upset test:
  it runs only the design's bench (twelve runs, none reaching inside the
  design) on netlists whose nets it renames. The own runs of `make
  eco2-upset-netlist` on the fix's netlist and the final netlist stand in
  (signoff/pending, row forced_upset_gatesim). Sign-off 1.6d's help, read
  again, still says so.
- The guard covers an upset of a stored descriptor. An upset of the pass's
  level register itself after its load still starts every unit at level 3,
  and no test covers an upset of `bin_level` or `pass_level`.
- A metal fix's mask count is set by the layers of the changed nets' old
  wiring, which the fix removes whole: release 1.6's nets route cleanly on
  Metal1 to Metal3, and still need nine masks (run 043).
- The free-running clocks of release 1.5's spare flops, leaves and padding
  buffers add about 1.9 mW on the workload (34.4 against 32.5 mW, run 039).
- The grade's random-start resets run once per run at one phase, the
  single-domain resets follow a reset of both pins, and the refit windows,
  the reset at a pass's end and the mid-bin resets are not stepped through
  the clk_fe offsets (run 045). The late window ends are never reached
  without metastability in simulation.
- Two of release 1.6's hand-off arcs (m_axis_tdata[12] and [16], up to
  10 ps) moved from release 1.5 for a cause that was not traced (run 043).
- The area targets against release 1.1 (5,000 fewer cells, 6% less
  standard-cell area) are missed by a little after four attempts, with 4,999
  cells and 5.58% (run 027, counted again in run record 029, where the seven
  cells between two counts were traced to the SRAM macros). The fanout limit
  of 8 sets most of the 4,096 repair and fanout buffers (953 on scan_en
  alone), and the 1,457 hold cells left serve SRAM inputs, data pins and
  scan links between leaves (run record 027).
- The sign-off's mutants missed release 1.3's changed lines in two draws, so
  its rule is held by the two planted faults and three hand-made mutants
  (verification document, section "Release 1.3"); release 1.7's patched
  lines are held by two planted faults (run 045).
- Two mutant survivors stay misses. One is a bank release one clk_fe cycle
  early, which no number of the interface can catch, and the other the
  inverted clock of one start-value gate, which only the bound checks
  outside the sign-off's bench see (verification document, section "Mutant
  survivors").
- Density rules were not run in DRC, the testbench runs in functional mode
  only, and no ATPG run has been made (verification document, section "Not
  covered").
- No chip-level DRC or timing has been run with the hand-off views.
