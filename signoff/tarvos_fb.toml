# ----------------------------------------------------------------
# tarvos_fb.toml
# Sign-off configuration of the frame builder
# ----------------------------------------------------------------

include = "signoff/tarvos_fb.limits.toml"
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
