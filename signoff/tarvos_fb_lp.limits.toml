# ----------------------------------------------------------------
# tarvos_fb_lp.limits.toml
# Specification limits of the low-power derivative
# ----------------------------------------------------------------

kind = "block"
kit  = "ihp-sg13g2"
cells = 64000                      # ceiling: twice the planned 32,000 cells

[limits]
ir_drop_pct = 3.0                  # static drop on each rail

[routing]
top_layer        = "Metal5"        # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"     # TopMetal2 belongs to the chip

# Clocks, by mode
[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 9.708             # 103 MHz core clock
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name           = ["reg_clk"]
modes          = ["func"]
period_ns      = 20.0              # 50 MHz register port, asynchronous to clk
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 40.0              # 25 MHz scan shift
uncertainty_ns = [0.05, 0.3]

# Port budgets, by interface and mode
[[timing.port]]
name      = ["cell_*"]             # west edge, interleaver across a channel
modes     = ["func"]
input_ns  = [0.0, 4.4]
output_ns = [0.0, 4.4]
load_ff   = 30.0

[[timing.port]]
name      = ["loop_*"]             # east edge, abutting the transform neighbor
modes     = ["func"]
input_ns  = [0.0, 3.9]
output_ns = [0.0, 3.9]
load_ff   = 10.0

[[timing.port]]
name      = ["reg_*"]              # north edge, register port on reg_clk
modes     = ["func"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]
load_ff   = 20.0

[[timing.port]]
name       = ["*"]                 # every port during scan shift
modes      = ["shift"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]
load_ff    = 20.0

[[timing.port]]
name    = ["*"]                    # drivers and loads of all other ports
driver  = "sg13g2_buf_4"
load_ff = 20.0

# Throughput: three iterations and the output pass of one symbol
[[goal]]
figure = "bench_symbol_cycles"
max    = 93000

# The product's outline, so that the derivative replaces the product in the chip
[[goal]]
figure = "die_area_um2"
min    = 4930000
max    = 4935000
