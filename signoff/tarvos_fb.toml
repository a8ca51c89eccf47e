# ----------------------------------------------------------------
# tarvos_fb.toml
# Sign-off configuration of the frame builder
# ----------------------------------------------------------------

include = ["signoff/tarvos_fb.limits.toml", "signoff/tarvos_fb.bench.toml"]
design  = "design.json"

[files]
synth = "build/tarvos_fb/synth.v"
def   = "build/tarvos_fb/final.def"
gds   = "build/tarvos_fb/final.gds"

# ----------------------------------------------------------------
# Modes
# ----------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------
# Macros
# ----------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

# ----------------------------------------------------------------
# Scan
# ----------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chained in the layout"

# Scan ports stay still in functional mode. Their delays in that mode
# are half of each chain's clock, as in shift.
[[timing.port]]
name       = ["scan_in*", "scan_out*"]
modes      = ["func"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]
load_ff    = 20.0
