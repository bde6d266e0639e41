# Receiver slice: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 64000                    # ceiling, twice the 32,000-cell estimate

[limits]
ir_drop_pct = 2                  # static drop per rail

[routing]
top_layer = "TopMetal1"          # TopMetal2 belongs to the chip grid
top_supply_layer = "TopMetal1"

# Clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.30                 # 137 MHz
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 20.0                 # 50 MHz, asynchronous to clk
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0                 # scan shift, 25 MHz
uncertainty_ns = [0.05, 0.22]

# Samples from the front end, west edge
[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 4.75]
output_ns = [0.0, 4.75]
driver = "sg13g2_buf_4"
load_ff = 20

# Decoded blocks to the MAC, east edge
[[timing.port]]
name = "dec_*"
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 20

# Register port, south edge, on clk_reg
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_4"
load_ff = 20

# Throughput: lanes within 4 to 16, and a burst pass within 20 + 2400 / lanes cycles
[[goal]]
figure = "bench_lanes"
min = 4
max = 16

[[goal]]
figure = "burst_pass_overhead_cycles"
value = "bench_burst_pass_cycles - 2400 / bench_lanes"
max = 20

# Outline, fixed at RTL freeze: a 1.6 to 1 rectangle at 46% starting utilization of the frozen netlist
[[goal]]
figure = "die_area_um2"
max = 4592700
