# ----------------------------------------------------------------
# count.mk
# Mapper counts, written words and null-phase timing
# ----------------------------------------------------------------

PYTHON        ?= python3
VERILATOR     ?= verilator
COUNT_DIR     ?= build/count
COUNT_RTL_DIR ?= rtl
COUNT_JOBS    ?= 4
COUNT_NAMES   := fb_tables_pkg.sv $(notdir $(sort $(wildcard $(COUNT_RTL_DIR)/carrier_mapper*.sv))) \
                 clock_gate.sv null_word.sv
COUNT_BENCH   := tb/models/sg13g2_slgcp_1.sv tb/count/count_tb.sv

.PHONY: count-check count-check-short count-planted null-timing-check null-timing-planted

# ----------------------------------------------------------------
# Steps
# ----------------------------------------------------------------

# $(call count_build,FOLDER,RTL,ARGUMENTS): the mapper from the folder RTL and the count
# testbench in FOLDER/simv
count_build = { mkdir -p $(1) && $(VERILATOR) --binary --timing -j $(COUNT_JOBS) --threads 1 -Wno-fatal \
  -Wno-lint -Wno-style -DFUNCTIONAL --top-module count_tb $(3) -Mdir $(1)/obj -o ../simv \
  $(addprefix $(2)/,$(COUNT_NAMES)) $(COUNT_BENCH) > $(1)/build.log 2>&1 \
  || { tail -n 20 $(1)/build.log; echo "count testbench build failed in $(1)"; false; }; }

# $(call count_run,FOLDER,CHECK,DRAW,MODEL): the check on FOLDER/simv, its status in $$status
count_run = $(PYTHON) scripts/count_check.py --simv $(1)/simv --dir $(1)/$(2)_$(3) --check $(2) --draw $(3) \
  --model $(4) > $(1)/$(2)_$(3).log 2>&1; status=$$?

# $(call count_plant,FOLDER,NAME,SED): copies of the mapper sources in FOLDER/rtl and of the
# model in FOLDER/model, with the sed expression applied to the source NAME, which must
# change exactly one line
define count_plant
	rm -rf $(1); mkdir -p $(1)/rtl $(1)/model; \
	cp $(addprefix $(COUNT_RTL_DIR)/,$(COUNT_NAMES)) $(1)/rtl/; cp model/tarvos_model.py model/tables.py $(1)/model/; \
	sed -i -e "$(3)" $(1)/rtl/$(2); \
	changed=$$(diff $(COUNT_RTL_DIR)/$(2) $(1)/rtl/$(2) | grep -c '^>'); \
	[ "$$changed" = 1 ] || { echo "plant on $(2) changed $$changed lines, not one"; false; }
endef

# ----------------------------------------------------------------
# Checks
# ----------------------------------------------------------------

# Both carrier modes, TR on and off and every l mod Dy of each pattern, against the standard's
# C_DATA and C_P2. The model and the RTL are checked alike, and every word that the RTL writes
# is compared with the model's symbol built from the same cells. The closing draw then sets
# CLOSING in every pattern, mode and TR setting, against N_FC in the closing symbol and C_DATA
# in the last symbol of PP6 and PP8.
count-check:
	@$(call count_build,$(COUNT_DIR)/design,$(COUNT_RTL_DIR),)
	@$(call count_run,$(COUNT_DIR)/design,counts,full,model); full=$$status; \
	cat $(COUNT_DIR)/design/counts_full.log; \
	$(call count_run,$(COUNT_DIR)/design,counts,closing,model); \
	cat $(COUNT_DIR)/design/counts_closing.log; \
	[ $$full -eq 0 ] || exit $$full; exit $$status

count-check-short:
	@$(call count_build,$(COUNT_DIR)/design,$(COUNT_RTL_DIR),)
	@$(call count_run,$(COUNT_DIR)/design,counts,short,model); \
	cat $(COUNT_DIR)/design/counts_short.log; exit $$status

# Every symbol of the full draw and of the closing draw must spend exactly one cycle per null
# word between its last write and fill_done, plus the constant of the check.
null-timing-check:
	@$(call count_build,$(COUNT_DIR)/design,$(COUNT_RTL_DIR),)
	@$(call count_run,$(COUNT_DIR)/design,null,full,model); full=$$status; \
	cat $(COUNT_DIR)/design/null_full.log; \
	$(call count_run,$(COUNT_DIR)/design,null,closing,model); \
	cat $(COUNT_DIR)/design/null_closing.log; \
	[ $$full -eq 0 ] || exit $$full; exit $$status

# ----------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------

# Every plant runs the full draw and the closing draw, and is caught when each draw ends as the
# plant expects: PASS, or FAIL with differences of the listed kinds. A plant that does not apply,
# fails to build or stops the simulation is missed. The copies are built without assertions, so
# that only the check can see them. Kinds of difference:
#   model, rtl      counts of the model, or of the RTL, differ in some configuration
#   model_pass      no count of the model differs
#   counts_pass     no count differs, model or RTL
#   words           written words differ in some configuration
#   closing_words   words differ, in the closing symbol of the configuration alone
#   extended_only   no words differ in normal mode
# In the closing draw every failing configuration must also match the plant's rows (only).
#
# The first three plants keep their meaning: a continual pilot of PP1 moved onto a scattered
# pilot, seen on the model and the RTL, the data symbols' reserved set without its shift, seen
# on the RTL, and the P2 offset forced to normal mode. That offset now moves the P2 symbols and
# the closing symbol together. It keeps every count in both, so it must be seen in the words
# alone and in extended configurations only. The closing symbol's words differ where TR is on.
#
# The closing plants change one line of the closing logic each, so the full draw (CLOSING 0)
# must pass them. In the closing draw they were seen as follows.
#   closing_pilot_term    k mod Dx = 1 holds one carrier more than k mod Dx = 0 between the
#                         edges, and with TR it takes P2 set carriers (37 in PP1, 2 in PP7),
#                         so the RTL counts differ in every closing configuration
#   closing_amplitude     pilot values only, in every closing configuration
#   closing_invert_k      pilot values only, MISO group 2
#   closing_invert_edge   pilot values only, MISO group 2 with the closing symbol at odd l
#   closing_reserved_set  TR on only, since with TR off both sets hold cells. The data symbols'
#                         set has 27 carriers on k mod 3 = 0 and 9 on k mod 6 = 0, which become
#                         closing pilots, so the RTL counts differ in PP1 to PP3 and the words
#                         alone in PP4, PP5 and PP7.
#   closing_offset        extended mode with TR on only, words alone. K_ext is zero in normal
#                         mode, and 48 is a multiple of every Dx, so the moved set stays off
#                         the pilots.
#   closing_tr_off_cells  TR off only, 72 cells fewer (no P2 set carrier has k mod 3 = 0)
#   closing_pp6           PP6 closes, RTL counts in PP6 rows only
#   closing_pp8           PP8 closes, RTL counts in PP8 rows only
#   closing_last_symbol   the symbol before the last closes, so the RTL counts differ in every
#                         closing configuration
COUNT_PLANTS := continual shift p2_offset closing_pilot_term closing_amplitude closing_invert_k \
                closing_invert_edge closing_reserved_set closing_offset closing_tr_off_cells \
                closing_pp6 closing_pp8 closing_last_symbol

count-planted:
	@caught=0; missed=0; \
	for plant in $(COUNT_PLANTS); do \
	  dir=$(COUNT_DIR)/plants/$$plant; \
	  file=carrier_mapper.sv; only=.; \
	  case $$plant in \
	    continual) \
	      file=fb_tables_pkg.sv; expression="0,/13'd116,/s//13'd117,/"; \
	      need_full="fail model rtl"; need_closing="fail model rtl";; \
	    shift) \
	      expression="s/^\(  assign reserved_shift *= \).*;/\113'd0;/"; \
	      need_full="fail rtl"; need_closing="fail rtl";; \
	    p2_offset) \
	      expression="/assign p2_offset /s/active_q\.extended ? 7'(K_EXT) : 7'd0/7'd0/"; \
	      need_full="fail words counts_pass extended_only"; \
	      need_closing="fail words counts_pass extended_only";; \
	    closing_pilot_term) \
	      expression="/assign closing_pilot  =/s/(dx_pos_q == 5'd0)/(dx_pos_q == 5'd1)/"; \
	      need_full=pass; need_closing="fail rtl model_pass words"; only=", closing l=";; \
	    closing_amplitude) \
	      expression="/else if (closing_q) begin/,/amplitude = amplitude_sp;/s/amplitude_sp;/AMPLITUDE_CP;/"; \
	      need_full=pass; need_closing="fail counts_pass closing_words"; only=", closing l=";; \
	    closing_invert_k) \
	      expression="/assign closing_invert =/s/: dx_count_q\[0\];/: 1'b0;/"; \
	      need_full=pass; need_closing="fail counts_pass closing_words"; only="MISO group 2, closing l=";; \
	    closing_invert_edge) \
	      expression="/assign closing_invert =/s/? symbol_q\[0\] :/? 1'b0 :/"; \
	      need_full=pass; need_closing="fail counts_pass closing_words"; only="MISO group 2, closing l=[0-9]*[13579]:";; \
	    closing_reserved_set) \
	      expression="s/assign p2_set  = p2_symbol | closing;/assign p2_set  = p2_symbol;/"; \
	      need_full=pass; need_closing="fail rtl model_pass words"; only="TR on .*, closing l=";; \
	    closing_offset) \
	      expression="s/: closing   ? p2_offset/: closing   ? 7'd0/"; \
	      need_full=pass; need_closing="fail counts_pass closing_words extended_only"; only=" extended TR on .*, closing l=";; \
	    closing_tr_off_cells) \
	      expression="/assign symbol_pilot   =/s/closing_q ? closing_pilot :/closing_q ? (closing_pilot | (rc_hit \& !active_q.tr_en)) :/"; \
	      need_full=pass; need_closing="fail rtl model_pass"; only="TR off .*, closing l=";; \
	    closing_pp6) \
	      expression="s/& (active_q\.pattern != 3'd5)/\& 1'b1/"; \
	      need_full=pass; need_closing="fail rtl model_pass"; only="^PP6 ";; \
	    closing_pp8) \
	      expression="s/& (active_q\.pattern != 3'd7)/\& 1'b1/"; \
	      need_full=pass; need_closing="fail rtl model_pass"; only="^PP8 ";; \
	    closing_last_symbol) \
	      expression="s/& (symbol_q == last_symbol)/\& (symbol_q == last_symbol - 9'd1)/"; \
	      need_full=pass; need_closing="fail rtl model_pass"; only=", closing l=";; \
	    *) echo "$$plant: MISSED, no such plant"; missed=$$((missed + 1)); continue;; \
	  esac; \
	  applied=yes; \
	  { $(call count_plant,$$dir,$$file,$$expression); } || applied=no; \
	  if [ $$applied = yes ] && [ $$plant = continual ]; then \
	    sed -i -e "0,/^    \[116, /s//    [117, /" $$dir/model/tables.py; \
	    changed=$$(diff model/tables.py $$dir/model/tables.py | grep -c '^>'); \
	    [ "$$changed" = 1 ] || { echo "plant on model/tables.py changed $$changed lines, not one"; applied=no; }; \
	  fi; \
	  if [ $$applied = no ]; then echo "$$plant: MISSED, the plant did not apply"; missed=$$((missed + 1)); continue; fi; \
	  if ! $(call count_build,$$dir,$$dir/rtl,--no-assert); then \
	    echo "$$plant: MISSED, build failed"; missed=$$((missed + 1)); continue; \
	  fi; \
	  seen=yes; report=; \
	  for draw in full closing; do \
	    $(call count_run,$$dir,counts,$$draw,$$dir/model); \
	    log=$$dir/counts_$$draw.log; verdict=$$(grep -E '^(closing )?count check: ' $$log); \
	    case $$draw in full) need=$$need_full; rows=.;; *) need=$$need_closing; rows=$$only;; esac; \
	    model_fails=$$(grep -c '^PP.* model FAIL' $$log); rtl_fails=$$(grep -c '^PP.* RTL FAIL' $$log); \
	    word_fails=$$(grep -c '^PP.*words: FAIL' $$log); \
	    normal_fails=$$(grep '^PP.*words: FAIL' $$log | grep -vc ' extended '); \
	    elsewhere=$$(grep '^PP.*words: FAIL' $$log | grep -vc 'closing l=\([0-9]*\):.*differences in l=\1,'); \
	    outside=$$(grep '^PP.*FAIL' $$log | grep -vc -e "$$rows"); \
	    for item in $$need; do \
	      case $$item in \
	        pass) [ $$status -eq 0 ] && echo "$$verdict" | grep -q ': PASS' || seen=no;; \
	        fail) [ $$status -eq 1 ] && echo "$$verdict" | grep -q ': FAIL' || seen=no;; \
	        model) [ $$model_fails -gt 0 ] || seen=no;; \
	        rtl) [ $$rtl_fails -gt 0 ] || seen=no;; \
	        model_pass) [ $$model_fails -eq 0 ] || seen=no;; \
	        counts_pass) [ $$model_fails -eq 0 ] && [ $$rtl_fails -eq 0 ] || seen=no;; \
	        words) [ $$word_fails -gt 0 ] || seen=no;; \
	        closing_words) [ $$word_fails -gt 0 ] && [ $$elsewhere -eq 0 ] || seen=no;; \
	        extended_only) [ $$normal_fails -eq 0 ] || seen=no;; \
	        *) echo "$$plant: unknown kind $$item"; seen=no;; \
	      esac; \
	    done; \
	    [ $$outside -eq 0 ] || seen=no; \
	    report="$$report  $$draw: $${verdict:-no verdict, status $$status}\n"; \
	    report="$$report    configurations differing: model counts $$model_fails, RTL counts $$rtl_fails,"; \
	    report="$$report words $$word_fails ($$normal_fails in normal mode, $$elsewhere outside the closing symbol);"; \
	    report="$$report $$outside outside the expected rows\n"; \
	    details=$$(grep '^  ' $$log | head -n 4 | sed 's/^/  /'); \
	    [ -z "$$details" ] || report="$$report$$details\n"; \
	  done; \
	  if [ $$seen = yes ]; then \
	    caught=$$((caught + 1)); echo "$$plant: caught, full draw $$need_full, closing draw $$need_closing"; \
	  else \
	    missed=$$((missed + 1)); echo "$$plant: MISSED, expected full draw $$need_full, closing draw $$need_closing"; \
	  fi; \
	  printf '%b' "$$report"; \
	done; \
	echo "$$caught caught, $$missed missed"; \
	[ $$missed -eq 0 ]

null-timing-planted:
	@dir=$(COUNT_DIR)/plants/null_short; \
	if ! { $(call count_plant,$$dir,carrier_mapper.sv,s/if (word_q == last_null_word) begin/if (word_q == last_null_word - 12'd1) begin/); }; then \
	  echo "null_short: MISSED, the plant did not apply"; echo "0 caught, 1 missed"; exit 1; \
	fi; \
	if ! $(call count_build,$$dir,$$dir/rtl,--no-assert); then \
	  echo "null_short: MISSED, build failed"; echo "0 caught, 1 missed"; exit 1; \
	fi; \
	$(call count_run,$$dir,null,full,$$dir/model); \
	verdict=$$(grep '^null-timing check: ' $$dir/null_full.log); \
	if [ $$status -eq 1 ] && echo "$$verdict" | grep -q '^null-timing check: FAIL'; then \
	  echo "null_short: caught, $$verdict"; grep '^  ' $$dir/null_full.log | head -n 4; echo "1 caught, 0 missed"; \
	else \
	  echo "null_short: MISSED, status $$status, $${verdict:-no verdict}"; echo "0 caught, 1 missed"; exit 1; \
	fi
