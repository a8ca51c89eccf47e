# ----------------------------------------------------------------
# tarvos_fb.common.toml
# Sign-off settings shared by both speed grades
# ----------------------------------------------------------------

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
# Memory BIST runs
# ----------------------------------------------------------------

# The BIST runs form a third bench of the same testbench top. Each run's
# fault plusarg must equal the faults line of its case file, which the
# bench checks; model/make_bist_cases.py writes both.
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
            "+test=bist_clean",
            "+test=bist_stuck +sram_fault=stuck0,1,517,12,10000,817000/stuck1,6,3,63,860000,1667000/stuck1,2,700,5,1710000,2517000/stuck1,6,700,40,1710000,2517000/stuck0,4,1000,0,2560000,3367000/stuck1,4,1001,33,2560000,3367000/stuck0,0,10,61,3410000,4217000/stuck1,7,1023,2,3410000,4217000",
            "+test=bist_transition +sram_fault=transition_rise,3,0,0,10000,817000/transition_fall,5,1023,31,860000,1667000/transition_rise,6,511,62,1710000,2517000/transition_fall,0,256,0,2560000,3367000",
            "+test=bist_alias +sram_fault=alias,0,5,900,10000,817000/alias,7,1000,12,860000,1667000/alias,5,512,513,1710000,2517000",
            "+test=bist_coupling +sram_fault=invert_rise,2,100,7,50,7,10000,817000/set1_rise,1,10,33,600,33,860000,1667000/state0_1,4,300,20,301,21,1710000,2517000/set0_fall,6,900,45,899,12,2560000,3367000/set1_rise,5,77,4,77,9,3410000,4217000/set0_fall,0,900,13,900,16,4260000,5067000/state0_0,2,31,40,31,45,4260000,5067000/state1_1,4,1000,60,1000,63,4260000,5067000/invert_rise,1,12,10,12,12,5110000,5917000/state1_0,2,700,5,700,7,5110000,5917000/invert_fall,3,1023,30,1023,32,5110000,5917000/set0_rise,5,400,20,400,22,5110000,5917000/set1_fall,6,0,40,0,42,5110000,5917000/state0_1,7,513,1,513,3,5110000,5917000",
            "+test=bist_each_sram +sram_fault=stuck1,0,1023,0,10000,817000/stuck0,1,0,63,860000,1667000/transition_rise,2,333,31,1710000,2517000/stuck1,3,512,32,2560000,3367000/transition_fall,4,1,7,3410000,4217000/stuck0,5,1022,56,4260000,5067000/stuck1,6,640,17,5110000,5917000/transition_rise,7,99,40,5960000,6767000",
            "+test=bist_refused +sram_fault=stuck1,4,1000,3,10000,817000",
            "+test=bist_during +sram_fault=stuck0,6,40,50,10000,817000",
            "+test=bist_resets +sram_fault=stuck1,1,5,9",
            "+test=bist_scan +sram_fault=stuck1,3,2,0",
            "+test=bist_undetected +sram_fault=set1_rise,3,200,4,200,6/set0_fall,6,17,10,17,12/set1_rise,0,1023,63,1023,1/state0_0,5,600,2,600,8/state1_1,1,3,0,3,62",
            "+test=bist_netlist +sram_fault=stuck0,5,321,17,860000,1667000"
           ]

# ----------------------------------------------------------------
# Carrier map runs
# ----------------------------------------------------------------

# The runs of the standard's carrier map that cell counts cannot see form
# a fourth bench of the same top. The run of the longest frame's last PN
# chips (map_pn_last) takes about 18 s alone, so it runs in make bench and
# on the final netlists (make map-netlist) only, as longest_frame does.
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
            "+test=map_tr_extended",
            "+test=map_reference",
            "+test=map_group2",
            "+test=map_p2",
            "+test=map_sequence",
            "+test=map_pp6"
           ]

# ----------------------------------------------------------------
# Frame closing runs
# ----------------------------------------------------------------

# The frame closing runs form a fifth bench of the same top, which
# holds the two that carry most: the closing symbols' map in both modes
# with TR on and off, and three iterations of ACE and TR over closing
# symbols with unmodulated cells. The other four run in make bench and
# on the final netlists (make map-netlist).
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
            "+test=map_closing",
            "+test=closing_ace"
           ]

# ----------------------------------------------------------------
# Reset and counter runs
# ----------------------------------------------------------------

# A sixth bench of the same top holds the write to DROPPED with words
# still to be counted and the core resets inside correction passes with
# large reserved tones. The core reset swept over every phase of a
# register transfer (make crossing-check) is no bench here: it reads and
# splits the front end's flops by name, and the mutant draws take the
# design flattened.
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
            "+test=drop_clear",
            "+test=reset_tones"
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

# The testbench's own SRAM model, with the kit's pins, stands in for the
# kit's in every simulation, so that the memory test runs can place
# faults in it (tb/models/sram_1024x64.sv).
[[macro]]
name  = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
model = "tb/models/sram_1024x64.sv"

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
reason = "held from the acknowledge until the request falls, also through a core reset, which closes its clock gate; the front end loads it through the clock gate that the synchronised acknowledge opens"

# The core reset also clears the first stage of the acknowledge
# synchroniser on reg_clk, so that an acknowledge from before a core
# reset is withdrawn through the second stage. Its release needs no
# timing, since the core acknowledge stays low for two clk cycles after
# it.
[[crossing]]
scheme = "reset"
from   = ["u_core_reset.stage2_q"]
modes  = ["func"]
reason = "synchronised core reset, ANDed into the reset of the first stage of u_regs.u_ack_sync only; the acknowledge it clears stays low for two clk cycles after the release"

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
