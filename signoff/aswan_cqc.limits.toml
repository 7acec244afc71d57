# ==============================================================================
# aswan_cqc.limits.toml
# Specification limits of the Aswan-CQC block
# ==============================================================================

kind  = "block"
kit   = "asap7"
cells = 100000

[limits]
# Static drop scales with load, so 3% at 1.25 times full load is 2.4% at the
# full-load workload that sign-off runs.
ir_drop_pct = 2.4

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# Functional
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = "pclk"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.300]

# Scan shift
[[timing.clock]]
name           = "clk"
modes          = ["scan_shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = "pclk"
modes          = ["scan_shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.300]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# Completions
[[timing.port]]
name      = "cpl_*"
modes     = ["func"]
input_ns  = [0.0, 0.350]
output_ns = [0.0, 0.350]

# Doorbells
[[timing.port]]
name      = "db_*"
modes     = ["func"]
input_ns  = [0.0, 0.450]
output_ns = [0.0, 0.450]

# Events
[[timing.port]]
name      = "ev_*"
modes     = ["func"]
input_ns  = [0.0, 0.450]
output_ns = [0.0, 0.450]

# Context store
[[timing.port]]
name      = "cs_*"
modes     = ["func"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]

# AXI4 write
[[timing.port]]
name      = "axi_*"
modes     = ["func"]
input_ns  = [0.0, 0.550]
output_ns = [0.0, 0.550]

# APB
[[timing.port]]
name      = "apb_*"
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Scan shift, every port
[[timing.port]]
name      = "*"
modes     = ["scan_shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Drivers and loads, every port and mode
[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

# Completions accepted per 1,000 cycles in the full-load workload
[[goal]]
figure = "bench_completions_per_kilocycle"
min    = 1000

# Outline fixed at RTL freeze: 213.192 x 177.660 um, the 1.2:1 rectangle that
# the frozen netlist fills to 53% at the start of placement
[[goal]]
figure = "die_area_um2"
max    = 37876
