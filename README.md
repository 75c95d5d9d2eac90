# pda: phase-difference autofocus estimator

`pda` estimates the residual phase error of a SAR azimuth history. It takes
corner-turned histories of range bins, 512 pulses each, on a 32-bit
AXI4-Stream at 100 MHz, and after every pass returns updated quadratic, cubic
and quartic phase coefficients on a 32-bit AXI4-Stream at 133 MHz. It is a flat
hard block in IHP SG13G2 with seven two-port 256x32 SRAMs, for a 15-year space
mission grade.

![pda after detailed placement](doc/img/pda_placed.png)

The picture is the placed block of commit 3b36578 (`make place`): history
banks in the west column, FFT banks and the accumulator in the east column,
the logic in the bands between them and in the central channel.

**Status: not signed off.** The block is synthesized, placed and equivalence
checked; the clock tree, routing and GDS are in progress, and the whole
sign-off has not run yet. What is open is listed below and in
`signoff/pending` (once a whole run exists) and `tb/pending`.

## Targets and results

Figures are from commit 3b36578 at DATA_WIDTH 12, made by the runs named.

| Target | Limit | Measured | Run |
|---|---|---|---|
| bin cycles, level 0 | <= 1,450 | 1,316 | testbench `+test=workload` |
| bin cycles, levels 1 and 2 | (plan: about 1,200, 1,070) | 1,188, 1,061 | testbench `+test=levels` |
| pass end, last input word to result header | (reported) | 3,300 core cycles, of which about 2 x 1,316 are the two bins still queued | testbench `+test=workload` |
| setup, clk_core, placed, ideal clocks | WNS >= 0 | +0.377 ns | `make place`, reports/placed_timing.rpt |
| setup, clk_fe, placed, ideal clocks | WNS >= 0 | +3.415 ns | same |
| setup and hold, every mode and corner, routed | WNS >= 0 | not run yet | sign-off |
| instances | about 31,000 | 31,593 (30,462 without synthesis buffers) | `make synth`, run 001 |
| utilization at first placement | 52% | 53.1% | `make floorplan-check` |
| core outline | 3:2 | 1,892.6 x 1,258.7 um | floorplan stage |
| insertion delay, per domain | <= 2.7 ns | no clock tree yet | own script |
| skew, per domain | <= 0.6 ns | no clock tree yet | own script |
| clock trunks on Metal5 and TopMetal1 at 2x width | 100% | not routed yet | own script |
| static IR drop | <= 3% per rail | not run yet | sign-off |
| mutants caught | 85% all, 70% control | 25 of 30 with 2 proved equal; control bar met | `signoff --only mutants` |
| coverage, lines and branches | 90% | passes | `signoff --only coverage` |
| equivalence, placed netlist to RTL | proved | equivalent | `make equivalence` |

## Building and testing

The project needs the installed tools named in [tools/README.rst](tools/README.rst)
(synthesis, placement and routing, simulation, equivalence), OpenROAD and
KLayout for pictures and the GDS merge, Verilator, Python 3 with NumPy and
pytest, the IHP SG13G2 kit in `$PDK_ROOT`, and the sign-off command
`signoff`, which judges every result.

The test command, which CI runs on every landing:

    make ci

It runs the reference model's tests, the functional sign-off checks (lock,
design, testbench, mutants), the four-state reset check, the flow through
global and detailed placement with its checks, the floorplan and scan check,
equivalence of the placed netlist with the RTL, and the early sign-off on the
placed design. Other targets:

| Target | What it does |
|---|---|
| `make synth`, `make place` | synthesis, and the layout through detailed placement |
| `make equivalence` | proves the placed netlist equal to the RTL |
| `make floorplan-check` | holds the placed design to the floorplan and scan targets |
| `make early` | sign-off's early checks on the placed DEF |
| `make signoff` | the whole sign-off run |
| `python3 model/gen_cases.py` | regenerates the testbench's vectors from the reference model |

Build results go to `build/`, which may be a link to a cache folder; nothing
in it is committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `pda.sv` is the top |
| `tb/` | the self-checking top-level testbench and the four-state check |
| `model/` | bit-accurate reference model, table computations, vector generator |
| `tests/` | model tests, CI driver; `tests/cases/` holds the generated vectors |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | grade script, layout scripts by stage, flow checks |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configuration and the specification's locked limits |
| `doc/` | the plan, the interface specification, integration notes, design review |
| `runs/` | the table of runs and a record of each run that decided something |

## Open items

- Clock tree, routing, GDS, the ECO stage and the whole sign-off run.
- The project's own layout checks (insertion delay and skew, clock-layer
  share, layers above Metal5, scan shift simulation on the routed netlist).
- Survivors of the mutant draw are being answered with better tests.
