# pda: phase-difference autofocus estimator

`pda` estimates the residual phase error of a SAR azimuth history. It takes
corner-turned histories of range bins, 512 pulses each, on a 32-bit
AXI4-Stream at 100 MHz, and after every pass returns updated quadratic, cubic
and quartic phase coefficients on a 32-bit AXI4-Stream at 133 MHz. It is a flat
hard block in IHP SG13G2 with seven two-port 256x32 SRAMs, built for a 15-year
space mission grade (end-of-life derate, tightened transition limits).

![pda after routing](doc/img/pda.png)

The picture is the routed block of commit 1c39cdb (`make final`, run 015): history
banks in the west column, FFT banks and the accumulator in the east column,
the logic in the two bands and the central channel, and the vertical
TopMetal1 supply straps.

**Status: not signed off.** The sign-off command's whole run on the routed
block of commit 1c39cdb ends SIGNOFF PASS (29 checks, run 015 in runs/), but
one of the project's own layout checks is open: 99.0% of the clock wire above
the last buffer level is on the trunk layers at twice the minimum width,
against 100%, after three attempts (runs 011 to 013). It stands in
`signoff/pending` with its cause. The RTL is frozen at commit 3b36578.

## Targets and results

DATA_WIDTH is 12. Figures are from the sign-off run of commit 1c39cdb
(run 015, `signoff run signoff/pda.toml --record`, runs/signoff.csv) and the
own checks on the same database, unless the last column names another run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| setup, every mode, slow corner, 5% OCV and end-of-life derate | >= 0 | +0.768 ns (func), +2.059 ns (shift) | sign-off |
| hold, every mode, slow and fast corners | >= 0 | +0.083 ns (fast), +0.277 ns (slow) | sign-off |
| transition, data and clock nets | 1.0 ns, 0.5 ns | met | sign-off, electrical |
| insertion delay, clk_core / clk_fe | <= 2.7 ns | 2.461 / 1.544 ns | `make check-clocks` |
| skew, clk_core / clk_fe | <= 0.6 ns | 0.374 / 0.433 ns | `make check-clocks` |
| clock wire above the last buffer level on Metal5 and TopMetal1 at 2x width | 100% | **99.0%** (open) | `make check-clock-layers` |
| nothing but clock trunks above Metal5, nothing on TopMetal2 | 0 nets | 0 nets | `make check-top-layers` |
| static IR drop, per rail | <= 3% | 0.05% | sign-off, ir |
| utilization at first placement | 52% | 53.1% | `make check-utilization` |
| outline, 3:2 | fixed at freeze | core 1,892.64 x 1,258.74 um, die 1,912.8 x 1,281.42 um | sign-off, placement |
| bin cycles, level 0 | <= 1,450 | 1,316 | testbench `+test=workload` |
| bin cycles, levels 1 and 2 | | 1,188, 1,061 | testbench `+test=levels` |
| last input word to result header | | 3,300, of which about 2 x 1,316 are the two bins still queued | testbench `+test=workload` |
| instances | about 31,000 | 31,586 synthesized; 41,249 placed, with the clock tree, repair buffers and tie cells | sign-off, size and placement |
| DRC, LVS, antennas, router checks | clean | clean | sign-off |
| mutants caught, all / control | 85% / 70% | 90% / 80% | sign-off |
| coverage, lines / branches | 90% | 99.9% / 99.8% | sign-off |
| power, workload at 133 MHz | | 32.3 mW | sign-off, power |
| scan shift through all 8 chains | intact | intact (7 x 675 on clk_core, 505 on clk_fe) | `make check-scan-shift` |

The SRAM timing comes from the kit's slow, typical and fast Liberty views of the
macro, which the sign-off times as given.

## Building and testing

The project needs the installed tools that [tools/](tools/) names
(synthesis, placement and routing, simulation, equivalence), OpenROAD and
KLayout for pictures and the GDS merge, Verilator, Python 3 with NumPy and
pytest, the IHP SG13G2 kit in `$PDK_ROOT`, and the sign-off command
`signoff`, which judges every result.

The test command, which CI runs on every landing:

    make ci

It runs the reference model's tests, the functional sign-off checks (lock,
design, testbench, mutants, coverage), the four-state reset check, the flow
through global and detailed placement with its checks, the floorplan and scan
check, equivalence of the placed netlist with the RTL, and the early sign-off
on the placed design. It takes about five minutes.

`make signoff` rebuilds everything from a clean checkout to GDS, ECO stage
included, runs the whole sign-off and then the project's own checks
(`signoff/own_checks.sh`), which tolerate only the misses listed in
`signoff/pending`. From a fresh clone of commit 3c6672e it took 21.7 minutes
with `SIGNOFF_CORES=10`, rebuilt the same DEF, and ended SIGNOFF PASS with the
one open own check. Other targets:

| Target | What it does |
|---|---|
| `make synth`, `make place`, `make cts`, `make route`, `make eco`, `make final` | the flow by stage; each stage saves a database and is redone only when its inputs' content changes |
| `make equivalence` | proves the placed netlist equal to the RTL |
| `make floorplan-check` | holds the placed design to the floorplan and scan targets |
| `make own-checks`, `make own-checks-faults` | the own layout checks, and each one's run on a damaged copy, which must fail |
| `make early` | sign-off's early checks on the placed DEF |
| `python3 model/gen_cases.py` | regenerates the testbench's vectors from the reference model |

Build results go to `build/`, which may be a link to a cache folder; nothing
in it is committed.

## RTL freeze

The RTL is frozen at commit 3b36578, the last change that a report asked for
(a register on the peak unit's sum input, from the placed timing). The outline
was computed from that netlist: 492,065 um^2 of cells, 75,914 um^2 for scan
and 673,866 um^2 of SRAM at 52% give the core above. From the freeze on, an
RTL change needs a reason from a report, a review or a failing test.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `pda.sv` is the top |
| `tb/` | the self-checking top-level testbench, the four-state check, the scan shift bench |
| `model/` | bit-accurate reference model, table computations, vector and ROM generators |
| `tests/` | model tests and the CI driver; `tests/cases/` holds the generated vectors |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | grade script, layout scripts by stage, flow and layout checks |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configuration, the specification's locked limits, the pending list, the own-check runner |
| `doc/` | the plan, the interface specification, integration notes, design review, verification |
| `runs/` | the table of runs, a record of each run that decided something, the sign-off record |

## Open items

- Clock-layer share 99.0% against 100%: the router narrows the double-width
  wire beside SRAM straps and other wide wires, joins close balancing
  buffers on Metal4, and steps into the cells' Metal1 pins at the minimum
  width (747 um in all).
- Density rules were not run in DRC; the testbench runs in functional mode
  only, and no ATPG run has been made (document "Verification of the
  phase-difference autofocus block", section "Not covered").
