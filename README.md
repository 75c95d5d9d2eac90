# pda: phase-difference autofocus estimator

`pda` estimates the residual phase error of a SAR azimuth history. It takes
corner-turned histories of range bins, 512 pulses each, on a 32-bit
AXI4-Stream at 100 MHz, and after every pass returns updated quadratic, cubic
and quartic phase coefficients on a 32-bit AXI4-Stream at 133 MHz. It is a flat
hard block in IHP SG13G2 with seven two-port 256x32 SRAMs, built for a 15-year
space mission grade (end-of-life derate, tightened transition limits). A
150 MHz speed grade of the same block, `pda_150`, and release 1.5 with spare
cells for metal-only fixes, `pda_spare`, are drop-ins on the same outline and
pins.

![pda with spare cells after routing](doc/img/pda_spare.png)

The picture is the routed block of release 1.5 (run 039, whose final DEF
run 040 rebuilt to the same digest): history banks in the west column, FFT
banks and the accumulator in the east column, the logic in the two bands
and the central channel, the vertical TopMetal1 supply straps, and the clock
trunk drawn on its own Metal5 and TopMetal1 tracks.
The 53 spare clusters, about 72 um of cells each, are too small to see at
this scale. Release 1.3's layout is [doc/img/pda.png](doc/img/pda.png)
(run 030).

**Release 1.5, `pda_spare`, is signed off** as a new base-layer layout of
release 1.3's function at 133 MHz with spare cells, on release 1.3's
outline and pins, so that the next release can fix a fault in metal alone.
It is the build of commit 86893a6 (run records 039 and 040). 53 clusters
of 19 or 21 cells (1,089 spares, 2.4% of the cell area) stand on a grid over
the standard-cell area, every standard cell within 193.4 um of one, each
with two inverters, two NAND2, two NOR2, an AND2, OR2, XNOR2, MUX2, AOI21
and OAI21, two scan flip-flops on clock roots of their own, four tie-low
cells, a tie-high with free slots, and two hold delay cells where an SRAM's
pin edge is within 200 um. A switch of the shared flow inserts them (a
stage between global placement and scan stitching that only
[spare/pda_spare.mk](spare/pda_spare.mk) sets), and releases 1.2, 1.3 and
1.4 still rebuild to their DEF digests. `signoff run signoff/pda_spare.toml`
ends SIGNOFF PASS, also with `--release`, on the kit's current cell Liberty
(revision 0.1.4) at every corner, its frozen table shows release 1.3's
ports, pins, pin order and outline, and the own checks and the spare check
pass. Its final DEF's digest, 09cb6f32e49e, is among the released digests
that `make signoff` checks, because a metal fix must fit the wafers made
from exactly this layout. The plan's section "Spare cells and metal-only
changes" derives the grid and the mix and describes the metal fix's
procedure, which this release does not carry out, and the design review's
section "Review of the spare-cell plan" lists S-1 to S-10 with their tests.

**Release 1.4, the 150 MHz grade `pda_150`, is signed off** as a new
layout of release 1.3's function at clk_core 6.666 ns on release 1.3's
outline and pins. It is the build of commit a51d51e (run records 035 and
037). The grade is built from release 1.3's patched sources in its own
folder (`make pda_150-TARGET`, settings in [grade/pda_150.mk](grade/pda_150.mk)),
with its own constraints in constraints/pda_150 and one testbench patch.
No RTL change was needed: the core SRAMs are clocked from higher in their
clock trees than their capture registers (useful skew), and every signal pin
is placed as release 1.3 has it. `signoff run signoff/pda_150.toml` ends
SIGNOFF PASS, also with `--release`, its frozen table shows release 1.3's
ports, pins, pin order and outline, and the own checks pass on the grade's
database. Its layout is [doc/img/pda_150.png](doc/img/pda_150.png). The plan's
section "150 MHz speed grade" derives its budget, and the design review's
section "Review of the 150 MHz grade" lists what was found and how it is
covered. Timed on the kit's current cell Liberty instead of the open flow's
older copies, the grade misses setup by 7 ps at the slow corner (run record
038, Open items).

**Release 1.3 is signed off.** It is the build of commit c607198 (run 030:
`make signoff` and `make handoff` from a clean checkout, then
`signoff run signoff/pda_eco1.toml --release`). Release 1.3 makes a
configuration packet of level 3 malformed, where earlier releases took the
level as 2 (interface specification, section "Input packets"). It is an ECO
on release 1.2's routed database: the released RTL, testbench, model,
vectors and flow scripts are unchanged, the change lives as patches in
[eco/level3](eco/level3/README.rst), and a scripted stage copies the changed
logic into release 1.2's final database, places the new cells around fixed
ones and routes the touched nets again (run record 029). `make signoff` signs
off both releases: the sign-off command ends SIGNOFF PASS for `pda`
(release 1.2) and for `pda_eco1` (release 1.3), the own checks pass on both
databases, and signoff/pending is empty.

Release 1.2, the base of the ECO, is the build of commit 515061d (run 028),
and its database is rebuilt by the same `make` with the same DEF digest
(47f6979aa26e). Release 1.2 took 4,999 cells (11.7%) and 38,056 um^2 (5.6%)
of standard-cell area out of release 1.1 on the same die. The area work's
own targets, 5,000 cells and 6%, were missed by a little (Open items).
Release 1.1, the first signed-off release, is the build of commit 1ee0be1
(run 022). The RTL was frozen at commit 991a9ae, and release 1.3 changes it
only through the patch eco/level3/rtl.patch.

## Targets and results

### Release 1.5 beside releases 1.3 and 1.4

Release 1.5's figures are from runs 039 and 040 (the build of commit
86893a6), release 1.3's from run 030 and release 1.4's from runs 035 and
037. Release 1.5 is timed on the kit's cell Liberty, revision 0.1.4, and
the two earlier releases on the open flow's copies, revision 0.1.3. Run 038
timed releases 1.3 and 1.4 on 0.1.4 too, which gives the figures in
brackets.

| Target | Limit | Release 1.3 | Release 1.4 (150 MHz) | Release 1.5 (spares) |
|---|---|---|---|---|
| setup, func, slow corner, derated | >= 0 | +0.710 ns (+0.619) | +0.018 ns (-0.007) | +0.640 ns |
| hold, fast corner | >= 0 | +0.078 ns (+0.073) | +0.086 ns (+0.077) | +0.077 ns |
| insertion delay, clk_core / clk_fe | <= 2.7 ns | 2.347 / 1.667 ns | 2.406 / 1.583 ns | 2.383 / 1.544 ns |
| skew, clk_core / clk_fe | <= 0.6 ns | 0.270 / 0.235 ns | 0.488 / 0.315 ns | 0.282 / 0.141 ns |
| clock wire above the last buffer level on Metal5 and TopMetal1 at 2x width | 100% | 100.00% (226 nets) | 100.00% (233 nets) | 100.00% (297 nets) |
| static IR drop, worse rail | <= 3% | 0.052% | 0.058% | 0.060% |
| utilization at first placement | 52%, reported on the frozen outline after release 1.3 | 52.5% | 52.5% | 53.1% |
| bin cycles, level 0 | <= 1,450 | 1,317 | 1,316 | 1,317 |
| outline, pins, pin order | release 1.3's | | unchanged | unchanged |
| DRC, LVS, antennas, equivalence | clean | clean | clean | clean |
| standard cells, area | | 37,882, 643,863 um^2 | 38,424, 645,970 um^2 | 39,153, 659,834 um^2 |
| power, workload, typical corner | | 32.5 mW | 36.1 mW at 150 MHz | 34.4 mW |
| scan chains | intact | 7 of 674 or 675 flops, 1 of 505 | intact | 7 of 688 or 689 flops, 1 of 515 |
| spare clusters, every cell within 200 um | | none | none | 53, largest distance 193.4 um |
| spare cells, area | planned about 950, about 2% | none | none | 1,089, 15,764 um^2 (2.39%) |
| spare check, every rule by kind | pass | | | pass, and fails on its three damaged copies |

### Release 1.3 at 133 MHz

DATA_WIDTH is 12. Figures are from the release 1.3 build of commit c607198
(run 030; the sign-off figures are recorded in runs/signoff.csv), unless the
last column names another run. Later commits gave the shared flow scripts
switches that only the 150 MHz grade sets, and the build of commit a51d51e
rebuilt releases 1.2 and 1.3 with their signed-off DEF digests (run 037).

| Target | Limit | Measured | Where |
|---|---|---|---|
| setup, every mode, slow corner, 5% OCV and 6% end-of-life derate at every corner | >= 0 | +0.710 ns (func), +2.829 ns (shift) | sign-off, slack |
| hold, every mode, slow and fast corners, unaged | >= 0 | +0.078 ns (fast), +0.267 ns (slow) | sign-off, slack |
| transition, data and clock nets | 1.0 ns, 0.5 ns | met | sign-off, electrical |
| insertion delay, clk_core / clk_fe | <= 2.7 ns | 2.347 / 1.667 ns | `make check-clocks` |
| skew, clk_core / clk_fe | <= 0.6 ns | 0.270 / 0.235 ns | `make check-clocks` |
| clock wire above the last buffer level on Metal5 and TopMetal1 at 2x width | 100% | 100.00%, 0.0 um of 80,630 um off (226 nets) | `make check-clock-layers` |
| nothing but clock trunks above Metal5, nothing on TopMetal2 | 0 nets | 0 nets | `make check-top-layers` |
| static IR drop, per rail | <= 3% | 0.052% (VDD), 0.047% (VSS) | sign-off, ir |
| outline | 3:2, 52% starting utilization | die 1,916.64 x 1,277.64 um (2,448,776 um^2, 0.18 um wider than 3:2), 52.2% at the floorplan, 52.5% at first placement | sign-off, goals; `make check-utilization` |
| bin cycles within a pass, every level | <= 1,450 | 1,317 (levels 1 and 2: 1,189 and 1,062) | testbench `+test=workload` |
| pass boundary, last bin start to next pass's first | | 1,717; the port sees one stall of 1,718 a pass | testbench `+test=workload` |
| instances | about 31,000 | 31,569 synthesized (release 1.2); 37,882 in the layout with the clock tree, repair, hold buffers and tie cells (37,872 in release 1.2, 42,871 in release 1.1) | sign-off, size and placement |
| DRC, LVS, antennas, router checks | clean | clean | sign-off |
| mutants caught, all / control | 85% / 70% | 93% / 80% (28 of 30, 16 of 20) | sign-off |
| coverage, lines / branches | 90% | 99.87% / 99.76% | sign-off |
| power, workload at 133 MHz | | 32.5 mW, leakage 9.2 uW (release 1.2 the same, release 1.1: 32.4 mW, 9.6 uW) | sign-off, power |
| standard-cell area | | 643,863 um^2 (release 1.2: 643,782 um^2, release 1.1: 681,837 um^2) | sign-off, placement |
| scan shift through all 8 chains | intact | intact (7 chains of 674 or 675 flops on clk_core, 505 on clk_fe) | `make check-scan-shift` |
| ECO: start cells moved | 0 | 0 | sign-off, frozen and goals |
| ECO: cells added | at most 40 | 14 (and 4 gates removed) | sign-off, frozen and goals |
| ECO: nets rerouted | at most 200 | 42 | sign-off, frozen and goals |
| ECO: ports, pins, pin order, outline, clock tree, placement of release 1.2 | unchanged | unchanged (the 4 removed gates excepted) | sign-off, frozen |

The SRAM timing comes from the kit's slow, typical and fast Liberty views of
the macro, which the sign-off times as given. Releases 1.2, 1.3 and 1.4 were
signed off on the open flow's copies of the cell Liberty (revision 0.1.3),
the sign-off's default, while the flow takes the kit's (revision 0.1.4),
which is 4 to 6% slower per cell (run 016). Their hand-off timing models are
built from 0.1.3. Release 1.5 is signed off on the kit's files at every
corner, named in its configuration's corner entries, so that layout and
sign-off time one revision, and its hand-off models are built from them too.

### The 150 MHz grade

Figures are from run 035 (the sign-off record in runs/signoff.csv), which
the release build of commit a51d51e repeated with the same final DEF
(run 037).

| Target | Limit | Measured | Where |
|---|---|---|---|
| setup, every mode, slow corner, 5% OCV and 6% end-of-life derate | >= 0 at 6.666 ns | +0.018 ns (func, u_hist_1_0's SRAM read), +1.702 ns (shift recovery) | sign-off, slack |
| ready input m_axis_tready, 3.0 ns outside | >= 0 | +0.094 ns | sign-off timing report |
| hold, slow and fast corners, unaged | >= 0 | +0.086 ns (fast), +0.256 ns (slow) | sign-off, slack |
| crossings and reset inputs | within 6.6 ns | met | sign-off, exceptions and slack |
| insertion delay, clk_core / clk_fe | <= 2.7 ns | 2.406 / 1.583 ns | `make pda_150-check-clocks` |
| skew, clk_core / clk_fe (SRAM clock pins counted) | <= 0.6 ns | 0.488 / 0.315 ns | `make pda_150-check-clocks` |
| clock wire above the last buffer level on Metal5 and TopMetal1 at 2x width | 100% | 100.00% of 79,030 um (233 nets) | `make pda_150-check-clock-layers` |
| nothing but clock trunks above Metal5, nothing on TopMetal2 | 0 nets | 0 nets | `make pda_150-check-top-layers` |
| static IR drop, per rail | <= 3% | 0.058% (VDD), 0.053% (VSS) | sign-off, ir |
| outline, pins, pin order | release 1.3's | unchanged | sign-off, frozen and goals; `make handoff-pins` |
| utilization at first placement, on the frozen outline | reported | 52.5% | `make pda_150-check-utilization` |
| bin cycles within a pass, every level | <= 1,450 | 1,316 (levels 1 and 2: 1,189 and 1,061) | testbench at 6.666 ns, `+test=workload` |
| DRC, LVS, antennas, router checks, equivalence | clean | clean | sign-off |
| mutants caught, all / control | 85% / 70% | 93% / 80% | sign-off |
| coverage, lines / branches | 90% | 99.87% / 99.76% | sign-off |
| power, workload at 150 MHz | | 36.1 mW, leakage 9.3 uW | sign-off, power |
| instances, standard-cell area | | 31,729 synthesized, 38,424 placed, 645,970 um^2 | sign-off, size and placement |
| scan shift through all 8 chains | intact | intact | `make pda_150-check-scan-shift` |

## Building and testing

The project needs the installed tools that [tools/](tools/) names
(synthesis, placement and routing, simulation, equivalence), OpenROAD and
KLayout for extraction, pictures and the GDS merge, Verilator, Python 3 with
NumPy and pytest, the IHP SG13G2 kit in `$PDK_ROOT`, and the sign-off command
`signoff`, which judges every result.

The test command, which CI runs on every landing:

    make ci

It runs the reference model's tests and the ECO patch finder's, the
functional sign-off checks (lock, design, testbench, mutants, coverage) of
release 1.2 and of release 1.3's patched copy with its vectors generated
again, the four-state reset check, the bound gate and accumulator checks with
their self-test, the flow through global and detailed placement with its
checks, the floorplan and scan check, equivalence of the placed netlist with
the RTL, and the early sign-off on the placed design. The 150 MHz grade gets
the same: its lock, design and testbench at 6.666 ns (mutants and coverage
too once its RTL differs from release 1.3's, which it does not today), its
flow through placement with its own SDC and checks, its floorplan check,
equivalence and early sign-off. Release 1.5 gets its lock and design (its
testbench is release 1.3's, which runs above), its flow through placement
with the spares inserted, the floorplan check, the spare check on the placed
design and on its three damaged copies, equivalence and the early sign-off.
CI leaves to `make signoff` the clock tree, routing, the ECO stages, the full
sign-off of every level, the own layout checks and the hand-off views. In a
fresh clone of commit 9a32ab9 with an empty HOME, `bash .ci/run` passed its
23 steps in 16 minutes.

`make signoff` rebuilds everything from a clean checkout to GDS: release
1.2's flow with its timing ECO stage, release 1.3's functional ECO on that
database, the 150 MHz grade's own layout and release 1.5's layout with
spares. It checks that all four rebuilt to their signed-off DEF digests
(`make release-digests`, and `make release-digests-fault`, which must see
each changed copy fail), and runs the whole sign-off and the project's own
checks (`signoff/own_checks.sh`, with the spare check on release 1.5) on all
four, which tolerate only the misses listed in `signoff/pending`.
`make handoff` writes release 1.5's views for chip integration into
build/handoff/, `make handoff RELEASE=1.3` and `RELEASE=1.2` write the
earlier releases' into build/handoff-1.3/ and build/handoff-1.2/, and
`make pda_150-handoff` writes the grade's into build/handoff-pda_150/
(doc/integration.rst). From a clean checkout of commit 86893a6,
`make signoff SIGNOFF_CORES=8` took 105 minutes (run record 040).

Other targets:

| Target | What it does |
|---|---|
| `make synth`, `make place`, `make cts`, `make route`, `make eco`, `make final` | the flow by stage; each stage saves a database and is redone only when its inputs' content changes |
| `make handoff` | GDS, LEF, Liberty at three corners, netlists, SPEF, stand-alone SDC and the spare map from release 1.5's final layout (`RELEASE=1.3` or `RELEASE=1.2` for the earlier releases') |
| `make eco1-src`, `make eco1-vectors` | the patched copy of sources, bench, model and vectors under build/eco1/src, and the check that its vectors come out of the patched generator |
| `make eco1`, `make eco1-final` | release 1.3's ECO stage on release 1.2's final database, and its views, timing and paths through the new cells |
| `make handoff-compare` | the timing arcs that moved from release 1.2's models to release 1.3's, and from release 1.3's to the grade's and to release 1.5's |
| `make pda_150-TARGET` | any target for the 150 MHz grade (`make GRADE=pda_150 TARGET`), in build/pda_150, for example `pda_150-final`, `pda_150-signoff-grade`, `pda_150-handoff` |
| `make pda_spare-TARGET` | any target for release 1.5 with spares (`make GRADE=pda_spare TARGET`), in build/pda_spare, for example `pda_spare-final`, `pda_spare-signoff-spare`, `pda_spare-check-spares`, `pda_spare-check-spares-fault` |
| `make handoff-pins`, `make handoff-pins-fault` | the grade's and release 1.5's LEF against release 1.3's in size and pins, and the same check on a copy with one pin moved, which must fail |
| `make release-digests`, `make release-digests-fault` | releases 1.2 to 1.5 against their signed-off DEF digests, and the check on a changed copy of each, which must fail |
| `make equivalence` | proves the placed netlist equal to the RTL |
| `make floorplan-check` | holds the placed design to the floorplan and scan targets |
| `make own-checks`, `make own-checks-faults` | the own layout checks, and each one's run on a damaged copy, which must fail |
| `make trunk-check`, `make trunk-check-fault` | the drawn trunk's wiring check, and its run on a copy with the trunk moved to Metal4, which must fail |
| `make report-clocks` | insertion delay, skew and worst clock transition per clock at the slow, typical and fast corners |
| `make early` | sign-off's early checks on the placed DEF |
| `make -f tb/checks.mk checks selftest` | every testbench run with the bound gate and accumulator checks, and their self-test |
| `python3 model/gen_cases.py` | regenerates the testbench's vectors from the reference model |

Build results go to `build/`, which may be a link to a cache folder; nothing
in it is committed. The stage stamps hold the layout tool's thread count, so
a build made with another `LAYOUT_THREADS` is redone from synthesis.

## RTL freeze

The RTL was frozen at commit 3b36578 and changed once since, at commit
991a9ae, because the directed test reset_fe_pass_end showed that a front-end
reset lost a pass that had ended at the ports (design review, finding R-7).
Equivalence, mutants and coverage were run again on it. The outline follows
the frozen netlist: cells, scan flops and SRAMs fill 52% of the core at the
floorplan. Release 1.3 leaves rtl/ as it is and changes the front end only
through eco/level3/rtl.patch, which sign-off's equivalence and RTL checks
hold the ECO's layout to.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `pda.sv` is the top |
| `tb/` | the self-checking top-level testbench, the four-state check, the bound checks, the scan shift bench |
| `model/` | bit-accurate reference model, table computations, vector and ROM generators |
| `tests/` | model tests and the CI driver; `tests/cases/` holds the generated vectors |
| `eco/` | release 1.3's change as patches to the released sources, bench and model, its vectors, and the make rules of the ECO |
| `constraints/` | SDC for the modes `func` and `shift`; `constraints/pda_150/` holds the grade's |
| `grade/` | the 150 MHz grade's make settings, its design description writer and its testbench patch ([grade/README.rst](grade/README.rst)) |
| `spare/` | release 1.5's make settings, its spare check's and spare map's rules |
| `flow/` | grade script, layout scripts by stage, the drawn clock trunk, hand-off scripts, flow and layout checks |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configurations of release 1.2 (`pda`), release 1.3 (`pda_eco1`), the 150 MHz grade (`pda_150`) and release 1.5 (`pda_spare`), analysis configurations in `signoff/analysis/`, the specification's locked limits, the pending list, the own-check runner |
| `doc/` | the plan, the interface specification, integration notes, design review, verification |
| `runs/` | the table of runs, a record of each run that decided something, the sign-off record |

## Open items

- Release 1.4, the 150 MHz grade, fails setup by 7 ps at the slow corner
  when sign-off times its cells on the kit's current Liberty (revision
  0.1.4) instead of the open flow's copies (0.1.3) on which it was signed
  off: -0.0067 ns from m_axis_tready to u_output.pending[1][15], and
  -0.0049 ns on the read of u_hist_1_0, three endpoints in all (run record
  038). Hold passes. The cause is the kit's cells, 4 to 6% slower, on a
  layout closed with 18 ps to spare on 0.1.3. Release 1.4's configuration is
  unchanged and still passes as released, and its fix is a later job.
- The metal-only fix is designed but not carried out, so the review's S-2,
  S-3 and S-6 and the fix's halves of S-4 and S-5 stay open until the next
  release (design review, section "Review of the spare-cell plan").
- Release 1.5's spare flops, their leaves and padding buffers add about
  1.9 mW on the workload (34.4 against 32.5 mW, run 039), because their
  clocks run free.
- The grade's testbench checks release 1.3's window limits for a front-end
  reset at the end of a pass, which lie inside the grade's. Simulation has no
  metastability, so the late ends of the grade's windows are never reached,
  and a reset alone from a random state is not run (verification document,
  section "150 MHz grade").

- The area work's targets against release 1.1, at least 5,000 fewer cells
  and 6% less standard-cell area, are missed by a little after four
  attempts: 4,999 cells and 5.58% (run 027, counted again in run record
  029, where the seven cells between two counts were traced to the SRAM
  macros). The fanout limit of 8 sets most of the 4,096 repair and fanout
  buffers (953 on scan_en alone), and the 1,457 hold cells left serve SRAM
  inputs, data pins and scan links between leaves (run record 027).
- Release 1.3: no test injects an upset into a stored descriptor, which
  could still give the core a level of 3 (design review, L-15). Neither of
  two draws of the sign-off's mutants landed in the changed lines, so the
  new rule is held by the two planted faults and three hand-made mutants
  (document "Verification of the phase-difference autofocus block", section
  "Release 1.3").
- Two mutant survivors stay misses: a bank release one clk_fe cycle early,
  which no number of the interface can catch, and the inverted clock of one
  start-value gate, which only the bound checks outside the sign-off's bench
  see (document "Verification of the phase-difference autofocus block",
  section "Mutant survivors").
- Density rules were not run in DRC; the testbench runs in functional mode
  only, and no ATPG run has been made (same document, section "Not
  covered").
- No chip-level DRC or timing has been run with the hand-off views.
