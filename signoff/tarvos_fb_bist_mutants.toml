# ----------------------------------------------------------------
# tarvos_fb_bist_mutants.toml
# Mutants drawn in the memory test unit alone
# ----------------------------------------------------------------

# Continuous integration runs the mutants of this configuration beside
# those of the product's, which are drawn over all modules. Every
# module outside the memory test unit is kept as written, so that all
# fifty mutants fall in bist_sequencer, bist_compare, bist_result and
# bist_unit.
include = ["signoff/tarvos_fb.limits.toml", "signoff/tarvos_fb.bench.toml", "signoff/tarvos_fb.common.toml"]
name    = "tarvos_fb_bist_mutants"

[vars]
layout = "build/tarvos_fb"
period = "9.708"

[[mutants.keep]]
module = "carrier_mapper*"
reason = "drawn by the product's configuration; this one draws in the memory test unit alone"

[[mutants.keep]]
module = "clip*"
reason = "drawn by the product's configuration; this one draws in the memory test unit alone"

[[mutants.keep]]
module = "clock_gate"
reason = "drawn by the product's configuration; this one draws in the memory test unit alone"

[[mutants.keep]]
module = "loop_*"
reason = "drawn by the product's configuration; this one draws in the memory test unit alone"

[[mutants.keep]]
module = "projector_*"
reason = "drawn by the product's configuration; this one draws in the memory test unit alone"

[[mutants.keep]]
module = "projection_unit"
reason = "drawn by the product's configuration; this one draws in the memory test unit alone"

[[mutants.keep]]
module = "register_*"
reason = "drawn by the product's configuration; this one draws in the memory test unit alone"

[[mutants.keep]]
module = "reset_sync"
reason = "drawn by the product's configuration; this one draws in the memory test unit alone"

[[mutants.keep]]
module = "sram_1024x64"
reason = "drawn by the product's configuration; this one draws in the memory test unit alone"

[[mutants.keep]]
module = "symbol_buffer"
reason = "drawn by the product's configuration; this one draws in the memory test unit alone"

[[mutants.keep]]
module = "sync_bits"
reason = "drawn by the product's configuration; this one draws in the memory test unit alone"

[[mutants.keep]]
module = "tarvos_fb"
reason = "drawn by the product's configuration; this one draws in the memory test unit alone"

[[mutants.keep]]
module = "time_clipper"
reason = "drawn by the product's configuration; this one draws in the memory test unit alone"
