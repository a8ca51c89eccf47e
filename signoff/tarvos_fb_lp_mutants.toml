# ----------------------------------------------------------------
# tarvos_fb_lp_mutants.toml
# Mutants drawn in the low-power symbol buffer
# ----------------------------------------------------------------

# The low-power derivative differs from the product only in the SRAM
# wrapper, which symbol_buffer holds. Every other unit under the top is
# kept as written, so that the mutants fall in symbol_buffer, in the
# wrapper of two 512x64 macros and in the top's own glue, which cannot
# be kept. A kept unit takes its submodules with it.
include = ["signoff/tarvos_fb_lp.limits.toml", "signoff/tarvos_fb.bench.toml", "signoff/tarvos_fb.common.toml"]
design  = "design_lp.json"
name    = "tarvos_fb_lp_mutants"

[vars]
layout = "build/tarvos_fb_lp"
period = "9.708"

# ----------------------------------------------------------------
# SRAM model
# ----------------------------------------------------------------

[[macro]]
name  = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = "tb/models/sram_512x64.sv"

# ----------------------------------------------------------------
# Kept units
# ----------------------------------------------------------------

[[mutants.keep]]
module = "bist_unit"
reason = "drawn by the product's configurations; this one draws in the derivative's symbol buffer"

[[mutants.keep]]
module = "carrier_mapper"
reason = "drawn by the product's configurations; this one draws in the derivative's symbol buffer"

[[mutants.keep]]
module = "loop_controller"
reason = "drawn by the product's configurations; this one draws in the derivative's symbol buffer"

[[mutants.keep]]
module = "projection_unit"
reason = "drawn by the product's configurations; this one draws in the derivative's symbol buffer"

[[mutants.keep]]
module = "register_port"
reason = "drawn by the product's configurations; this one draws in the derivative's symbol buffer"

[[mutants.keep]]
module = "reset_sync"
reason = "drawn by the product's configurations; this one draws in the derivative's symbol buffer"

[[mutants.keep]]
module = "time_clipper"
reason = "drawn by the product's configurations; this one draws in the derivative's symbol buffer"

# ----------------------------------------------------------------
# Register port release
# ----------------------------------------------------------------

# The top's glue is drawn here too. With reg_clk inverted at the register
# port's reset synchronizer, the front end leaves reset one reg_clk edge
# early when reg_rst_n rises in the first half of a cycle, which no run
# of the testbench times. This bench holds a read over the release at
# four points of the cycle and requires one acknowledge edge for all.
[[extra_bench]]
top      = "reg_reset_tb"
files    = ["tests/reg_reset/reg_reset_tb.sv"]
plusargs = ["+test=reg_reset"]
