# ----------------------------------------------------------------
# tarvos_fb_bist_mutants.toml
# Mutants drawn in the memory test unit
# ----------------------------------------------------------------

# Continuous integration runs the mutants of this configuration beside
# those of the product's, which are drawn over all modules. Every unit
# under the top but the memory test is kept as written, so that the
# mutants fall in bist_sequencer, bist_compare, bist_result and
# bist_unit, and in the top's own glue, which cannot be kept. A kept
# unit takes its submodules with it.
include = ["signoff/tarvos_fb.limits.toml", "signoff/tarvos_fb.bench.toml", "signoff/tarvos_fb.common.toml"]
design  = "design.json"
name    = "tarvos_fb_bist_mutants"

[vars]
layout = "build/tarvos_fb"
period = "9.708"

[[mutants.keep]]
module = "carrier_mapper"
reason = "drawn by the product's configuration; this one draws in the memory test unit"

[[mutants.keep]]
module = "loop_controller"
reason = "drawn by the product's configuration; this one draws in the memory test unit"

[[mutants.keep]]
module = "projection_unit"
reason = "drawn by the product's configuration; this one draws in the memory test unit"

[[mutants.keep]]
module = "register_port"
reason = "drawn by the product's configuration; this one draws in the memory test unit"

[[mutants.keep]]
module = "reset_sync"
reason = "drawn by the product's configuration; this one draws in the memory test unit"

[[mutants.keep]]
module = "symbol_buffer"
reason = "drawn by the product's configuration; this one draws in the memory test unit"

[[mutants.keep]]
module = "time_clipper"
reason = "drawn by the product's configuration; this one draws in the memory test unit"
