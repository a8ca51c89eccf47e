# ----------------------------------------------------------------
# tarvos_fb.bench.toml
# Coverage and mutant settings of the testbench
# ----------------------------------------------------------------
