# Chlorite-CSE, the specification's limits
kind = "block"
kit = "ihp-sg13g2"

# planned size, as a ceiling: twice the 32,000-cell estimate
cells = 64000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
# crossings and asynchronous inputs: at most one core period
max_delay_ns = 7.52

# clocks, functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.52
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 15.15
uncertainty_ns = [0.05, 0.45]

# clocks, scan shift at 25 MHz
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name = "fabric_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.45]

# channelizer stream, west edge: 65% of the core period
[[timing.port]]
name = "chan_*"
modes = ["func"]
input_ns = [0.0, 4.89]
output_ns = [0.0, 4.89]
driver = "sg13g2_buf_4"
load_ff = 20

# packet port, east edge: 40% of the fabric period
[[timing.port]]
name = "pkt_*"
modes = ["func"]
input_ns = [0.0, 6.06]
output_ns = [0.0, 6.06]
driver = "sg13g2_buf_4"
load_ff = 10

# frame strobe and number, east edge: 50%
[[timing.port]]
name = "frame_*"
modes = ["func"]
input_ns = [0.0, 3.76]
driver = "sg13g2_buf_4"
load_ff = 10

# interrupt, east edge: 45%
[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 3.38]
driver = "sg13g2_buf_4"
load_ff = 10

# every port with a delay in scan shift: 40% of the 40 ns tester period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 10

# every other port with a delay in functional mode: 40% of its clock
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "sg13g2_buf_4"
load_ff = 10

# throughput: 3,000 cycles a candidate at 32 lanes, two passes
[[goal]]
figure = "resolve_cycles_per_pass"
value = "bench_resolve_cycles / bench_resolve_passes"
max = 1500

# outline: the 3:2 die that 53% starting utilization gives the frozen netlist (2,092.32 x 1,394.82 um)
[[goal]]
figure = "die_area_um2"
max = 2919000
