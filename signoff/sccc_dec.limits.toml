# Oberalp-SCCC return-link decoder: limits of the specification
kind  = "block"
kit   = "asap7"
cells = 100000                     # ceiling: twice the planned 50,000

[limits]
ir_drop_pct = 3.0                  # per rail

[routing]
top_layer        = "M7"            # signals M1 to M7
top_supply_layer = "M9"            # M8 and M9 carry power

[power.macro_mw]                   # assumed SRAM power for static IR drop
fakeram_256x128 = 3.0
fakeram7_256x32 = 1.5
fakeram7_128x64 = 1.0

# Clocks by mode
[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 1.25
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name           = ["ring_clk"]
modes          = ["func"]
period_ns      = 20.0
uncertainty_ns = [0.008, 0.4]

[[timing.clock]]
name           = ["clk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name           = ["ring_clk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.4]

[[timing.clock]]
name           = ["*"]
period_ns      = 1.25
uncertainty_ns = [0.008, 0.038]

# Port budgets by interface
[[timing.port]]
name      = ["s_axis_*"]           # symbol stream, demodulator abuts the north edge
modes     = ["func"]
input_ns  = [0.0, 0.44]
output_ns = [0.0, 0.44]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = ["m_axis_*"]           # decision stream, router across a channel on the south edge
modes     = ["func"]
input_ns  = [0.0, 0.56]
output_ns = [0.0, 0.56]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 20.0

[[timing.port]]
name      = ["ring_in_*"]          # register ring, west edge
modes     = ["func"]
input_ns  = [0.0, 10.0]
driver    = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name      = ["ring_out_*"]         # register ring, east edge
modes     = ["func"]
output_ns = [0.0, 10.0]
load_ff   = 10.0

[[timing.port]]
name      = ["*"]                  # clocks, resets, scan and every port in shift
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

# Throughput of the sustained workload (FIGURE burst_cycles, FIGURE windows)
[[goal]]
figure = "bench_burst_cycles"
max    = 7000

[[goal]]
figure = "burst_fill_cycles"
value  = "bench_burst_cycles - 24600 / bench_windows"
max    = 850

# Outline fixed at RTL freeze: 54% starting utilization at 3.5:1 gives a die of
# 337.392 x 96.390 um (core 335.232 x 94.230 um inside a 1.08 um margin)
[[goal]]
figure = "die_area_um2"
min    = 32500
max    = 32530
