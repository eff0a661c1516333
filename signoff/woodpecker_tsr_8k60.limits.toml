kind = "block"
kit = "asap7"
cells = 94000                       # size ceiling, twice the planned 47,000 placed cells of one lane

[limits]
ir_drop_pct = 2.0                   # static drop per rail

[routing]
top_layer = "M7"                    # M8 and M9 carry the chip's grid
top_supply_layer = "M7"

[power]
macro_mw = { fakeram_256x128 = 3.0, fakeram7_64x256 = 2.0, fakeram_256x64 = 2.0 }

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.7407                  # 1.35 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = ["pclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.150]

# PORTS IN FUNCTIONAL MODE
[[timing.port]]
name = ["s_pri_*"]
modes = ["func"]
input_ns = [0.0, 0.296]             # the fabric port abuts
output_ns = [0.0, 0.370]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["s_lr_*", "s_win_*", "m_fus_*"]
modes = ["func"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.370]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr*", "pwdata*", "prdata*", "pready", "pslverr"]
modes = ["func"]
input_ns = [0.0, 2.5]               # the bridge sits across the die
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.370]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# PORTS IN SCAN SHIFT
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# GOALS
[[goal]]
figure = "bench_px_per_cycle"       # high-res pixels retired per core cycle, sustained workload
min = 1.475                         # 8K60
