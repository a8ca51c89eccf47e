# ----------------------------------------------------------------
# macro_read_enable.sed
# Read without A_REN on any enabled access
# ----------------------------------------------------------------

s/end else if (enable_mux == 1'b1 \&\& read_mux == 1'b1) begin/end else if (enable_mux == 1'b1) begin/
