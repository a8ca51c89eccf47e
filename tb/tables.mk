# ----------------------------------------------------------------
# tables.mk
# Carrier tables against the standard's figures
# ----------------------------------------------------------------

PYTHON     ?= python3
TABLES_DIR ?= build/tables

# Plants as sed scripts on a copy of the generator, each changing one line. The PP7 plant
# is held to the lines of the PP7 list, so that no other set can change with it.
TABLES_PLANT_PP7 := /^    6: \[$$/,/^    \],$$/ s/\<485\>/458/
TABLES_PLANT_PN  := s/^    "4DC2AF7B/    "5DC2AF7B/

.PHONY: table-check table-planted

table-check:
	@$(PYTHON) scripts/table_check.py

# ----------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------

# The unplanted copy must pass. Each plant must fail the check with its own set among the
# FAIL lines: PP7 entry 485 typed as 458, and chip 3 of the PN sequence flipped.
table-planted:
	@missed=0; \
	for plant in unplanted continual_pp7 pn_chip; do \
	  case $$plant in \
	    unplanted)     script=''; wanted=''; ;; \
	    continual_pp7) script='$(TABLES_PLANT_PP7)'; wanted='PP7 continual, normal'; ;; \
	    pn_chip)       script='$(TABLES_PLANT_PN)'; wanted='PN chips 0-256'; ;; \
	  esac; \
	  dir=$(TABLES_DIR)/planted_$$plant; rm -rf $$dir; mkdir -p $$dir/scripts $$dir/rtl $$dir/model; \
	  sed -e "$$script" scripts/gen_tables.py > $$dir/scripts/gen_tables.py; \
	  changed=$$(diff scripts/gen_tables.py $$dir/scripts/gen_tables.py | grep -c '^>'); \
	  if [ $$plant != unplanted ] && [ "$$changed" != 1 ]; then \
	    echo "$$plant: MISSED, the plant changed $$changed lines, not one"; missed=$$((missed + 1)); continue; \
	  fi; \
	  if ! $(PYTHON) $$dir/scripts/gen_tables.py $$dir > $$dir/generate.log 2>&1; then \
	    tail -n 3 $$dir/generate.log; echo "$$plant: MISSED, the copy did not write its tables"; \
	    missed=$$((missed + 1)); continue; \
	  fi; \
	  $(PYTHON) scripts/table_check.py --root $$dir > $$dir/check.log 2>&1; status=$$?; \
	  verdict=$$(tail -n 1 $$dir/check.log); \
	  if [ $$plant = unplanted ]; then \
	    if [ $$status -eq 0 ] && [ "$$verdict" = "table check: PASS" ]; then echo "unplanted copy: $$verdict"; \
	    else echo "unplanted copy: FAIL, $$verdict"; grep '^FAIL' $$dir/check.log | head -5; missed=$$((missed + 1)); fi; \
	  elif [ $$status -eq 1 ] && grep -q "^FAIL [a-z]* $$wanted " $$dir/check.log; then \
	    echo "$$plant: caught, $$verdict"; grep '^FAIL' $$dir/check.log | sed 's/^/  /'; \
	  else \
	    echo "$$plant: MISSED, check status $$status, $$verdict"; missed=$$((missed + 1)); \
	  fi; \
	done; \
	echo "table-planted: $$missed missed of 2 plants and the unplanted copy"; \
	[ $$missed -eq 0 ]
