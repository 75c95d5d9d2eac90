# Phase-difference autofocus block, 150 MHz speed grade: the specification's limits.
# The same block, outline and pins as the 133 MHz part, with clk_core at 150 MHz.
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
max_delay_ns = 6.6                 # crossings and asynchronous inputs: within one clk_core period

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 6.666                  # 150 MHz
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
figure = "bench_bin_cycles"        # FIGURE bin_cycles of the workload run, at this grade's clocks
max = 1450

# The 133 MHz part's outline, frozen at RTL freeze: the grade is a drop-in.
[[goal]]
figure = "die_area_um2"
min = 2440000
max = 2460000
