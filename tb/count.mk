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

count_comma := ,

# ----------------------------------------------------------------
# Checks
# ----------------------------------------------------------------

# Both carrier modes, TR on and off and every l mod Dy of each pattern, against the standard's
# C_DATA and C_P2. The model and the RTL are checked alike, and every word that the RTL writes
# is compared with the model's symbol built from the same cells.
count-check:
	@$(call count_build,$(COUNT_DIR)/design,$(COUNT_RTL_DIR),)
	@$(call count_run,$(COUNT_DIR)/design,counts,full,model); \
	cat $(COUNT_DIR)/design/counts_full.log; exit $$status

count-check-short:
	@$(call count_build,$(COUNT_DIR)/design,$(COUNT_RTL_DIR),)
	@$(call count_run,$(COUNT_DIR)/design,counts,short,model); \
	cat $(COUNT_DIR)/design/counts_short.log; exit $$status

# Every symbol of the full draw must spend exactly one cycle per null word between its last
# write and fill_done, plus the constant of the check.
null-timing-check:
	@$(call count_build,$(COUNT_DIR)/design,$(COUNT_RTL_DIR),)
	@$(call count_run,$(COUNT_DIR)/design,null,full,model); \
	cat $(COUNT_DIR)/design/null_full.log; exit $$status

# ----------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------

# A plant is caught when the check ends in a FAIL verdict on differences. A plant that does not
# apply, fails to build or stops the simulation is missed. The copies are built without
# assertions, so that only the check can see them. The continual-pilot plant must be seen on
# both the model and the RTL, the reserved-shift plant on the RTL. The P2-offset plant puts
# extended P2 symbols on the normal-mode offset, which keeps every count, so it must be seen
# in the written words alone and in extended configurations only.
count-planted:
	@caught=0; missed=0; \
	for plant in continual shift p2_offset; do \
	  dir=$(COUNT_DIR)/plants/$$plant; \
	  applied=yes; \
	  case $$plant in \
	    continual) \
	      { $(call count_plant,$$dir,fb_tables_pkg.sv,0$(count_comma)/13'd116$(count_comma)/s//13'd117$(count_comma)/); } \
	        || applied=no; \
	      [ $$applied = no ] || { sed -i -e "0,/^    \[116, /s//    [117, /" $$dir/model/tables.py; \
	        changed=$$(diff model/tables.py $$dir/model/tables.py | grep -c '^>'); \
	        [ "$$changed" = 1 ] || { echo "plant on model/tables.py changed $$changed lines, not one"; applied=no; }; }; \
	      need="model rtl";; \
	    shift) \
	      { $(call count_plant,$$dir,carrier_mapper.sv,s/^\(  assign reserved_shift *= \).*;/\113'd0;/); } \
	        || applied=no; \
	      need="rtl";; \
	    p2_offset) \
	      { $(call count_plant,$$dir,carrier_mapper.sv,s/(active_q\.extended ? 7'(K_EXT) : 7'd0)/7'd0/); } \
	        || applied=no; \
	      need="words counts_pass extended_only";; \
	  esac; \
	  if [ $$applied = no ]; then echo "$$plant: MISSED, the plant did not apply"; missed=$$((missed + 1)); continue; fi; \
	  if ! $(call count_build,$$dir,$$dir/rtl,--no-assert); then \
	    echo "$$plant: MISSED, build failed"; missed=$$((missed + 1)); continue; \
	  fi; \
	  $(call count_run,$$dir,counts,full,$$dir/model); \
	  log=$$dir/counts_full.log; verdict=$$(grep '^count check: ' $$log); \
	  model_rows=$$(grep -c '^  .* model l=' $$log); rtl_rows=$$(grep -c '^  .* RTL .*l=' $$log); \
	  word_rows=$$(grep -c '^  .* words l=' $$log); \
	  word_fails=$$(grep -c 'words: FAIL' $$log); \
	  normal_fails=$$(grep 'words: FAIL' $$log | grep -vc ' extended '); \
	  seen=yes; \
	  for side in $$need; do \
	    case $$side in \
	      model) [ $$model_rows -gt 0 ] || seen=no;; \
	      rtl) [ $$rtl_rows -gt 0 ] || seen=no;; \
	      words) [ $$word_rows -gt 0 ] || seen=no;; \
	      counts_pass) [ $$model_rows -eq 0 ] && [ $$rtl_rows -eq 0 ] || seen=no;; \
	      extended_only) [ $$normal_fails -eq 0 ] || seen=no;; \
	    esac; \
	  done; \
	  if [ $$status -eq 1 ] && [ $$seen = yes ] && echo "$$verdict" | grep -q '^count check: FAIL'; then \
	    caught=$$((caught + 1)); echo "$$plant: caught, $$verdict"; \
	  else \
	    missed=$$((missed + 1)); echo "$$plant: MISSED, status $$status, $${verdict:-no verdict}"; \
	  fi; \
	  echo "  rows: model $$model_rows, RTL $$rtl_rows, words $$word_rows;" \
	    "words differ in $$word_fails configurations, $$normal_fails of them in normal mode"; \
	  grep '^  ' $$log | head -n 6; \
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
