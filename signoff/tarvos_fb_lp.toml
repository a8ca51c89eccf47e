# ----------------------------------------------------------------
# tarvos_fb_lp.toml
# Sign-off configuration of the low-power derivative
# ----------------------------------------------------------------

# The low-power derivative is the product's RTL with each 1024x64 SRAM
# built from two 512x64 macros (rtl/lp/sram_1024x64.sv), in the
# product's outline with the product's pins, built and signed off at
# 103 MHz. Its layout is built by make with VARIANT=lp, into its own
# folder. It takes the product's bench, runs and modes.
include = ["signoff/tarvos_fb_lp.limits.toml", "signoff/tarvos_fb.bench.toml", "signoff/tarvos_fb.common.toml",
           "$layout/power.toml"]
design  = "design_lp.json"

[vars]
layout = "build/tarvos_fb_lp"
period = "9.708"

# ----------------------------------------------------------------
# Goals
# ----------------------------------------------------------------

# The product's goals of power on the workload at 103 MHz and of cell
# area
[[goal]]
figure = "power_mw"
max    = 11.5

[[goal]]
figure = "cell_area_um2"
max    = 436113

# ----------------------------------------------------------------
# SRAM model
# ----------------------------------------------------------------

# The testbench's model of the 512x64 macro, with the kit's pins, stands
# in for the kit's in every simulation. It takes the fault syntax of the
# 1024x64 model (SRAM 0 to 7, word 0 to 1023) and places each fault in
# the macro and at the local address that hold the word
# (tb/models/sram_512x64.sv).
[[macro]]
name  = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = "tb/models/sram_512x64.sv"

# ----------------------------------------------------------------
# Memory BIST runs of the two macros
# ----------------------------------------------------------------

# Faults either side of the macro select (word bit 3) and one in each
# macro of every SRAM, as a fifth bench of the same testbench top. As in
# the other BIST runs, each fault plusarg equals the faults line of its
# case file (model/make_bist_cases.py).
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
            "+test=bist_halves +sram_fault=stuck1,2,7,12,10000,817000/stuck0,2,8,51,860000,1667000/transition_rise,2,1015,0,1710000,2517000/transition_fall,2,1016,63,2560000,3367000/stuck0,2,7,30,3410000,4217000/stuck1,2,8,30,3410000,4217000/invert_rise,2,7,5,16,5,4260000,5067000/alias,2,15,24,5110000,5917000",
            "+test=bist_each_half +sram_fault=stuck1,0,0,0,10000,817000/stuck0,0,8,63,860000,1667000/transition_rise,1,519,17,1710000,2517000/transition_fall,1,600,40,2560000,3367000/stuck0,2,263,31,3410000,4217000/stuck1,2,15,32,4260000,5067000/transition_fall,3,1015,7,5110000,5917000/transition_rise,3,1016,56,5960000,6767000/stuck1,4,134,12,6810000,7617000/stuck0,4,77,4,7660000,8467000/transition_rise,5,770,63,8510000,9317000/stuck1,5,344,1,9360000,10167000/stuck0,6,48,44,10210000,11017000/transition_fall,6,457,20,11060000,11867000/stuck1,7,901,9,11910000,12717000/stuck0,7,1023,2,12760000,13567000"
           ]
