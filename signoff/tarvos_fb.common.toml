# ----------------------------------------------------------------
# tarvos_fb.common.toml
# Sign-off settings shared by both speed grades
# ----------------------------------------------------------------

design = "design.json"

[files]
synth = "$layout/synth.v"
def   = "$layout/final.def"
gds   = "$layout/final.gds"

# ----------------------------------------------------------------
# CLIPPED runs
# ----------------------------------------------------------------

# The design description holds twelve runs, the limit of one bench, so
# the CLIPPED runs form a second bench of the same testbench top.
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
            "+test=clipped_levels",
            "+test=clipped_iterations",
            "+test=clipped_single",
            "+test=clipped_load_read",
            "+test=clipped_reset",
            "+test=clipped_restart",
            "+test=clipped_full"
           ]

# ----------------------------------------------------------------
# Modes
# ----------------------------------------------------------------

# The constraints take the core clock period of the grade from CLK_PERIOD.
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { CLK_PERIOD = "$period" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
vars = { CLK_PERIOD = "$period" }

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

# ----------------------------------------------------------------
# Structure
# ----------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register of the map has a field above bit 27, so synthesis keeps no flop for the top four write data bits"

# ----------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------

# Register port, four-phase handshake between reg_clk and clk
[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.u_front_end.request_q"]
reason = "register port request into the two-flop synchroniser u_regs.u_request_sync on clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.u_file.ack_q"]
reason = "core acknowledge into the two-flop synchroniser u_regs.u_ack_sync on reg_clk"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.u_front_end.write_q", "u_regs.u_front_end.address_q", "u_regs.u_front_end.write_data_q"]
reason = "loaded only while no request is out and held until the synchronised acknowledge returns; the core reads them behind the request synchroniser"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.u_file.read_data_q"]
reason = "held from the acknowledge until the request falls; the front end loads it through the clock gate that the synchronised acknowledge opens"

# The core reset also clears the acknowledge synchroniser on reg_clk, so
# that an acknowledge from before a core reset is not passed on. Its
# release needs no timing, since the core acknowledge stays low for two
# clk cycles after it.
[[crossing]]
scheme = "reset"
from   = ["u_core_reset.stage2_q"]
modes  = ["func"]
reason = "synchronised core reset, ANDed into the reset of u_regs.u_ack_sync; the acknowledge it clears stays low for two clk cycles after the release"

# Resets: asynchronous assertion, release through reset_sync
[[crossing]]
scheme = "reset"
from   = ["rst_n", "reg_rst_n"]
modes  = ["func"]
reason = "each reset asserts asynchronously and is released through its own two-flop reset_sync, u_core_reset on clk and u_reg_reset on reg_clk"

[[crossing]]
scheme = "other"
from   = ["rst_n", "reg_rst_n"]
modes  = ["shift"]
reason = "scan_mode bypasses both reset synchronisers so that the tester drives every reset directly, and holds both inactive while it shifts"
