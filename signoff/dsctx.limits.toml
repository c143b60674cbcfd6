# Restharrow-DSCTX specification limits, level dsctx (flat block)

kind = "block"
kit = "asap7"

# twice the planned 50,000 cells: synthesis settings alone move the count by half
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# each SRAM for IR analysis
[power.macro_mw]
fakeram7_64x28 = 0.3
fakeram7_64x21 = 0.3

# functional mode clocks
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_div2"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_div4"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

# scan shift: every register on scan_clk, through the gates as generated clocks where needed
[[timing.clock]]
name = "scan_clk*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# ingress from the abutting framer, west edge
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# samples to the DAC interface, east edge
[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 0.5]

# AHB-Lite, north edge
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]

# throughput: a frame every 4 x (64 + lead-in periods) core cycles, 268 at most
[[goal]]
figure = "bench_frame_cycles"
max = 268

[[goal]]
figure = "frame_schedule_excess_cycles"
value = "bench_frame_cycles - 4 * (64 + bench_lead_in_periods)"
max = 0

# transmit delay identical over ten resets
[[goal]]
figure = "bench_restart_latency_spread_cycles"
max = 0

# outline at RTL freeze: 52% starting utilization gave a 221.83 x 113.13 um die
[[goal]]
figure = "die_area_um2"
max = 25100

# 2:1 outline, long side east-west
[[goal]]
figure = "die_aspect_ratio"
value = "die_width_um / die_height_um"
min = 1.95
max = 2.05
