# ----------------------------------------------------------------
# tarvos_fb.bench.toml
# Coverage and mutant settings of the testbench
# ----------------------------------------------------------------

# ----------------------------------------------------------------
# Coverage exclusions
# ----------------------------------------------------------------

[[coverage.exclude]]
module = "carrier_mapper"
text   = ["pn_q              <= (symbol_q < 9'(PN_LENGTH))"]
reason = "symbol_q never passes FRAME.data_symbols + 1, at most 256, so the table of 257 chips always holds the symbol"

[[coverage.exclude]]
module = "carrier_mapper"
text   = ["default: begin"]
reason = "the walk state holds one of seven codes from reset on, and no input leads to the eighth"
