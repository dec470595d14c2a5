# SCAN CHAINS
# The chain rules on each level's stitched database, and a shift simulation of the
# netlist written from it through every chain. The -test targets run the same
# scripts on copies broken by the scan cases in tests/cases/ and pass only when
# every copy is rejected.
SCAN_DIR := $(BUILD_DIR)/scan
SCAN_TILE_DB ?= $(TILE_DIR)/final.odb
SCAN_TOP_DB ?= $(TOP_DIR)/final.odb
SCAN_TILE_CHAINS ?= $(TILE_DIR)/scan_chains_ordered.json
SCAN_TOP_CHAINS ?= $(TOP_DIR)/scan_chains_ordered.json
SCAN_CASES := $(filter-out tests/cases/scan_trace.tcl,$(wildcard tests/cases/scan_*.tcl))
SCAN_CHAINS = $(OPENROAD) -python -exit scripts/scan_chains.py
SCAN_SHIFT = $(PYTHON) scripts/scan_shift.py --lib-dir $(LIB_DIR)

# apply_scan_case(database, case, copy): the copy is written by the case itself.
define apply_scan_case
	SCAN_CASE_DB=$(3).odb $(OPENROAD) -no_init -no_splash -exit -threads 1 -db $(1) $(2) > $(3).log 2>&1 \
	  || { tail -5 $(3).log; echo "$(2) could not be applied to $(1)"; exit 1; }
endef

# scan_check_cases(level, database, description)
# A rejection counts only where a rule failed, not where the script could not run.
define scan_check_cases
	@mkdir -p $(SCAN_DIR)/cases
	@test -f $(2) || { echo "no database $(2)"; exit 1; }
	@for case in $(SCAN_CASES); do \
	  copy=$(SCAN_DIR)/cases/$(1)-$$(basename $$case .tcl); \
	  $(call apply_scan_case,$(2),$$case,$$copy); \
	  if $(SCAN_CHAINS) $$copy.odb --description $(3) > $$copy.check.log 2>&1; then \
	    echo "$(1) $$case: the check passed a broken chain"; exit 1; \
	  elif ! grep '^FAIL' $$copy.check.log; then \
	    tail -5 $$copy.check.log; echo "$(1) $$case: the check did not run"; exit 1; \
	  else \
	    echo "$(1) $$case: rejected as expected"; \
	  fi; \
	done
endef

# scan_shift_case(level, database, description, case)
define scan_shift_case
	@mkdir -p $(SCAN_DIR)/cases
	@test -f $(2) || { echo "no database $(2)"; exit 1; }
	@copy=$(SCAN_DIR)/cases/$(1)-$(basename $(notdir $(4))); \
	$(call apply_scan_case,$(2),$(4),$$copy); \
	if $(SCAN_SHIFT) $$copy.odb $(3) $(SCAN_DIR)/shift-$(1)-case > $$copy.shift.log 2>&1; then \
	  echo "$(1) $(4): the shift simulation passed a broken chain"; exit 1; \
	elif ! grep ' wrong$$' $$copy.shift.log | grep -v ' 0 wrong$$'; then \
	  tail -5 $$copy.shift.log; echo "$(1): the shift simulation did not run"; exit 1; \
	else \
	  echo "$(1) $(4): rejected as expected"; \
	fi
endef

.PHONY: scan-check scan-check-tile scan-check-top scan-check-test scan-check-test-tile scan-check-test-top
scan-check: scan-check-tile scan-check-top
scan-check-tile:
	$(SCAN_CHAINS) $(SCAN_TILE_DB) --description $(SCAN_TILE_CHAINS)
scan-check-top:
	$(SCAN_CHAINS) $(SCAN_TOP_DB) --description $(SCAN_TOP_CHAINS)

scan-check-test: scan-check-test-tile scan-check-test-top
scan-check-test-tile:
	$(call scan_check_cases,gse_tile,$(SCAN_TILE_DB),$(SCAN_TILE_CHAINS))
scan-check-test-top:
	$(call scan_check_cases,lakeshore_gse,$(SCAN_TOP_DB),$(SCAN_TOP_CHAINS))

# SHIFT SIMULATION
.PHONY: scan-shift scan-shift-tile scan-shift-top scan-shift-test scan-shift-test-tile scan-shift-test-top
scan-shift: scan-shift-tile scan-shift-top
scan-shift-tile: | $(LIB_FILES)
	$(SCAN_SHIFT) $(SCAN_TILE_DB) $(SCAN_TILE_CHAINS) $(SCAN_DIR)/shift-gse_tile
scan-shift-top: | $(LIB_FILES)
	$(SCAN_SHIFT) $(SCAN_TOP_DB) $(SCAN_TOP_CHAINS) $(SCAN_DIR)/shift-lakeshore_gse

# A chain broken open, a flop that takes its functional input while the chains
# shift, and a chain length one flop longer than described.
scan-shift-test: scan-shift-test-tile scan-shift-test-top
scan-shift-test-tile: | $(LIB_FILES)
	$(call scan_shift_case,gse_tile,$(SCAN_TILE_DB),$(SCAN_TILE_CHAINS),tests/cases/scan_open_chain.tcl)
	$(call scan_shift_case,gse_tile,$(SCAN_TILE_DB),$(SCAN_TILE_CHAINS),tests/cases/shift_enable_low.tcl)
	@if $(SCAN_SHIFT) $(SCAN_TILE_DB) $(SCAN_TILE_CHAINS) $(SCAN_DIR)/shift-gse_tile-length --length-offset 3:1 \
	  > $(SCAN_DIR)/shift-gse_tile-length.log 2>&1; then \
	  echo "gse_tile: the shift simulation passed a wrong chain length"; exit 1; \
	else \
	  grep '^chain 3:' $(SCAN_DIR)/shift-gse_tile-length.log; echo "gse_tile chain 3 one flop longer: rejected as expected"; \
	fi
scan-shift-test-top: | $(LIB_FILES)
	$(call scan_shift_case,lakeshore_gse,$(SCAN_TOP_DB),$(SCAN_TOP_CHAINS),tests/cases/scan_open_chain.tcl)
	$(call scan_shift_case,lakeshore_gse,$(SCAN_TOP_DB),$(SCAN_TOP_CHAINS),tests/cases/shift_enable_low.tcl)
