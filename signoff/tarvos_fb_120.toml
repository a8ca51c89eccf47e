# ----------------------------------------------------------------
# tarvos_fb_120.toml
# Sign-off configuration of the 120 MHz grade
# ----------------------------------------------------------------

# The supply feed points are written by the layout flow beside the
# layout (scripts/power_sources.tcl), so that they always follow its
# power grid. The folder of the final layout is a variable: -D
# layout=FOLDER judges another one.
include = ["signoff/tarvos_fb_120.limits.toml", "signoff/tarvos_fb.bench.toml", "signoff/tarvos_fb.common.toml",
           "$layout/power.toml"]
design  = "design.json"

[vars]
layout = "build/tarvos_fb"
period = "8.333"

# The workload runs at the grade's period
[power]
workload = "test=workload +period_ns=8.333"

# ----------------------------------------------------------------
# Runs at the grade's period
# ----------------------------------------------------------------

# The runs whose outcome the ratio of clk to reg_clk can change: the
# register port, the resets alone and together, and the CLIPPED load
# and read. Sign-off runs an extra bench in coverage and mutants only.
# It adds the design's period last, and Verilator takes the first.
[[extra_bench]]
top      = "tarvos_fb_tb"
files    = [
            "tb/tb_cell_source.sv",
            "tb/tb_checker.sv",
            "tb/tb_neighbor.sv",
            "tb/tb_neighbor_channel.sv",
            "tb/tb_protocol.sv",
            "tb/tb_reg_master.sv",
            "tb/tarvos_fb_tb.sv"
           ]
plusargs = [
            "+test=registers +period_ns=8.333",
            "+test=reset_core +period_ns=8.333",
            "+test=reset_transfer +period_ns=8.333",
            "+test=clipped_load_read +period_ns=8.333",
            "+test=clipped_reset +period_ns=8.333"
           ]

# ----------------------------------------------------------------
# Goals
# ----------------------------------------------------------------

# The power goal of release 1.1 scaled by frequency (11.5 mW x 120 /
# 103), at the same cell area

[[goal]]
figure = "power_mw"
max    = 13.4

[[goal]]
figure = "cell_area_um2"
max    = 436113
