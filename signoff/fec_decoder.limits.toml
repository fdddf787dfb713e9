# ------------------------------------------------------------------
# fec_decoder.limits.toml
# Sign-off limits of the read-path FEC decoder
# ------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 100000                  # twice the planned 50,000 cells

[limits]
ir_drop_pct = 3.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_256x256   = 6.0
macro_mw.fakeram7_64x256    = 3.0
macro_mw.fakeregfile_128x64 = 2.0
macro_mw.fakeregfile_64x64  = 1.5

[timing]
max_delay_ns = 1.0              # crossings and asynchronous inputs

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = "cfg_clk"
modes          = ["func"]
period_ns      = 4.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.030]

# ------------------------------------------------------------------
# Port budgets, functional mode
# ------------------------------------------------------------------
[[timing.port]]
name      = "rx_*"
modes     = ["func"]
input_ns  = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "m_axis_*"
modes     = ["func"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "reg_*"
modes     = ["func"]
input_ns  = [0.0, 1.60]
output_ns = [0.0, 1.60]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "wp_*"
modes     = ["func"]
input_ns  = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

# ------------------------------------------------------------------
# Other ports in functional mode
# ------------------------------------------------------------------
[[timing.port]]
name    = "*"
modes   = ["func"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# ------------------------------------------------------------------
# Port budgets, scan shift
# ------------------------------------------------------------------
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

# ------------------------------------------------------------------
# Sector interval at the pass limit
# ------------------------------------------------------------------
[[goal]]
figure = "bench_sector_cycles"
max    = 3456

# ------------------------------------------------------------------
# Outline fixed at RTL freeze
# ------------------------------------------------------------------
# 1.2 times as wide as tall at 46% starting utilization of the first
# synthesis of the frozen RTL: 209.304 x 174.420 um
[[goal]]
figure = "die_area_um2"
max    = 36507.0
