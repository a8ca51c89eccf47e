# ----------------------------------------------------------------
# tarvos_fb_test_power.toml
# Power of a final layout on a chosen run
# ----------------------------------------------------------------

# Only the power check is meant to run from this configuration. make
# test-power sets the layout, the grade's limits and period and the run
# as variables, and writes beside its results a configuration that
# includes this one and adds the activity window. No goal is held here,
# so the workload's power goals do not judge a memory test.
include = ["signoff/$limits", "signoff/tarvos_fb.bench.toml", "signoff/tarvos_fb.common.toml",
           "$layout/power.toml"]
design  = "$design"

[vars]
design   = "design.json"
layout   = "build/tarvos_fb"
limits   = "tarvos_fb.limits.toml"
period   = "9.708"
workload = "+test=bist_clean"

[power]
workload = "$workload"

# The low-power derivative's macros (-D design=design_lp.json)
[[macro]]
name  = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = "tb/models/sram_512x64.sv"
