# FOUR-STATE RESET
# Icarus on each level's synthesised netlist and on its RTL as Yosys elaborates it:
# no control output may be unknown once both resets have acted. The netlists come
# from tile-synth and top-synth, and a missing one fails the check, so that these
# targets never start a synthesis of their own.
RESET_X_LIBERTY := $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS.lib
RESET_X_CHECK = RESET_X_LIBERTY=$(RESET_X_LIBERTY) RESET_X_DIR=$(BUILD_DIR)/verify/reset_x scripts/reset_x_check.sh

.PHONY: reset-check reset-check-test
reset-check: | $(RESET_X_LIBERTY)
	$(RESET_X_CHECK) gse_tile synth
	$(RESET_X_CHECK) lakeshore_gse synth
	$(RESET_X_CHECK) gse_tile rtl
	$(RESET_X_CHECK) lakeshore_gse rtl

# A sequence that never asserts the core reset must fail on unknown outputs.
reset-check-test:
	@if $(RESET_X_CHECK) gse_tile synth tests/cases/reset_x_no_core_reset.hex > /dev/null; then \
	  echo "reset_x_check.sh passed a run without the core reset"; exit 1; \
	elif grep -q "^RESET X FAIL: .*unknown samples" $(BUILD_DIR)/verify/reset_x/gse_tile-synth-reset_x_no_core_reset/simulation.log; then \
	  grep "^X: \|^RESET X FAIL" $(BUILD_DIR)/verify/reset_x/gse_tile-synth-reset_x_no_core_reset/simulation.log; \
	  echo "rejected as expected"; \
	else \
	  echo "reset_x_check.sh failed, but not on unknown outputs"; exit 1; \
	fi
