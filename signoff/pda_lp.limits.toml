# Phase-difference autofocus block, power-recovered 133 MHz revision: the specification's limits.
# The 133 MHz part's limits, outline and pins, with a goal on the workload's power.
kind = "block"
kit = "ihp-sg13g2"
cells = 62000                      # ceiling: twice the planned 31,000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "TopMetal1"            # clock trunks; other nets stay on Metal1 to Metal5
top_supply_layer = "TopMetal1"     # TopMetal2 belongs to the chip

[timing]
max_slew_ns = 1.0                  # data nets; clock nets 0.5 in the SDC
max_delay_ns = 7.5                 # crossings and asynchronous inputs

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 7.518
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_fe"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[goal]]
figure = "bench_bin_cycles"        # FIGURE bin_cycles of the workload run
max = 1450

# Outline fixed at RTL freeze: 3:2, with 52% starting utilization of the frozen
# netlist's cells, scan flops and SRAMs (1,241,845 um^2 in a core of about
# 2,388,000 um^2) plus the core margins.
[[goal]]
figure = "die_area_um2"
min = 2440000
max = 2460000

# Workload power at the typical corner, 10% below the 133 MHz part with spare
# cells and the level guard (34.36 mW), with the same workload and settings.
[[goal]]
figure = "power_mw"
max = 30.9
