# FLAT TIMING
# The whole cluster in sta: both levels' final netlists and parasitics from their
# sign-off runs, the top's constraints of each mode, setup and hold at SS and
# hold at FF, one session a mode and corner.
FLAT_DIR := $(BUILD_DIR)/flat
REPORT_DIR := $(BUILD_DIR)/reports
SCRIPT_THREADS ?= 2
FLAT_TILE_OUT ?= $(BUILD_DIR)/signoff/gse_tile-func
FLAT_TOP_OUT ?= $(BUILD_DIR)/signoff/lakeshore_gse-func
FLAT_TILE_NETLIST ?= $(FLAT_TILE_OUT)/layout/final.v
FLAT_TOP_NETLIST ?= $(FLAT_TOP_OUT)/layout/final.v
FLAT_MODES ?= func capture shift
FLAT_CORNERS ?= SS FF
FLAT_NO_PARASITICS ?= 0

FLAT_SETTINGS = THREADS=$(SCRIPT_THREADS) LIB_DIR=$(LIB_DIR) FLAT_DIR=$(FLAT_DIR) \
  TILE_NETLIST=$(FLAT_TILE_NETLIST) TOP_NETLIST=$(FLAT_TOP_NETLIST) \
  TILE_PARASITICS=$(FLAT_TILE_OUT)/parasitics TOP_PARASITICS=$(FLAT_TOP_OUT)/parasitics \
  NO_PARASITICS=$(FLAT_NO_PARASITICS)

.PHONY: flat-timing flat-timing-synth flat-timing-test clock-report clock-report-test
flat-timing: | $(LIB_FILES)
	$(FLAT_SETTINGS) MODES="$(FLAT_MODES)" CORNERS="$(FLAT_CORNERS)" SUMMARY=$(REPORT_DIR)/flat_timing.txt scripts/flat_timing.sh

# Development run on the synthesised netlists: ideal clocks, no parasitics, and
# never a pass.
flat-timing-synth: | $(LIB_FILES)
	$(MAKE) --no-print-directory flat-timing FLAT_TILE_NETLIST=$(TILE_DIR)/synth.v FLAT_TOP_NETLIST=$(TOP_DIR)/synth.v \
	  FLAT_NO_PARASITICS=1 FLAT_DIR=$(FLAT_DIR)/synth REPORT_DIR=$(FLAT_DIR)/synth

# Each case must fail with its own FAIL line: a ring period below the ring
# ports' budget (slack), the functional mode without port budgets
# (unconstrained endpoints), a SPEF of one net (parasitics) and a netlist that
# is not there (unread file). One session each, in the functional mode at SS.
FLAT_CASES := \
  ring_period:setup.*ring_clk:SDC=tests/cases/flat_timing_ring_period.sdc \
  unbudgeted:unconstrained:SDC=tests/cases/flat_timing_unbudgeted.sdc \
  one_net_spef:without.parasitics:TILE_SPEF=tests/cases/flat_timing_one_net.spef,TOP_SPEF=tests/cases/flat_timing_one_net.spef,NO_PARASITICS=0 \
  missing:cannot.read:TOP_NETLIST=tests/cases/flat_timing_missing.v
flat-timing-test: | $(LIB_FILES)
	@for case in $(FLAT_CASES); do \
	  IFS=: read name expected settings <<< "$$case"; \
	  log=$(FLAT_DIR)/test/$$name.txt; mkdir -p $(FLAT_DIR)/test/$$name; \
	  if $(FLAT_SETTINGS) env MODES=func CORNERS=SS FLAT_DIR=$(FLAT_DIR)/test/$$name SUMMARY=$$log $${settings//,/ } \
	    scripts/flat_timing.sh > /dev/null; then \
	    echo "$$name: flat timing passed a bad input"; exit 1; \
	  elif grep -q "^FAIL: .*$$expected" $$log; then \
	    grep -m 1 "^FAIL: .*$$expected" $$log; echo "$$name: rejected as expected"; \
	  else \
	    cat $$log; echo "$$name: failed, but not on its case"; exit 1; \
	  fi; \
	done

# CLOCK REPORT
# Insertion and skew of every clock at SS and FF: each level from its database
# (the top's own registers only), and flat from the flat timing sessions, where
# the tiles' registers hang on the top's tree. Utilisation of each level too.
# The levels' final databases with the sign-off runs' parasitics by default.
# Before routing, name an earlier stage and leave the parasitics folders empty
# for placement estimates: make clock-report CLOCK_TILE_DB=build/gse_tile/cts.odb
# CLOCK_TILE_PARASITICS= ...
CLOCK_TILE_DB ?= $(TILE_DIR)/final.odb
CLOCK_TOP_DB ?= $(TOP_DIR)/final.odb
CLOCK_TILE_PARASITICS ?= $(FLAT_TILE_OUT)/parasitics
CLOCK_TOP_PARASITICS ?= $(FLAT_TOP_OUT)/parasitics
CLOCK_MAX_SKEW ?=
CLOCK_SETTINGS = THREADS=$(SCRIPT_THREADS) LIB_DIR=$(LIB_DIR) FLOW_HOME=$(FLOW_HOME) FLAT_DIR=$(FLAT_DIR)

clock-report: | $(LIB_FILES)
	$(CLOCK_SETTINGS) LEVELS="gse_tile:$(CLOCK_TILE_DB) lakeshore_gse:$(CLOCK_TOP_DB)" REPORT_DIR=$(REPORT_DIR) \
	  PARASITICS_gse_tile=$(CLOCK_TILE_PARASITICS) PARASITICS_lakeshore_gse=$(CLOCK_TOP_PARASITICS) \
	  MAX_SKEW_PS=$(CLOCK_MAX_SKEW) scripts/clock_report.sh

# Each case must fail with its own FAIL line: a skew limit of 1 ps on the tile
# with its tree, and the tile's placement, which has no tree.
CLOCK_CASES := \
  skew_limit:over.the.limit:LEVELS=gse_tile:$(TILE_DIR)/cts.odb,MAX_SKEW_PS=1 \
  no_tree:no.clock.tree:LEVELS=gse_tile:$(TILE_DIR)/place_detail.odb
clock-report-test: | $(LIB_FILES)
	@for case in $(CLOCK_CASES); do \
	  name=$${case%%:*}; rest=$${case#*:}; expected=$${rest%%:*}; settings=$${rest#*:}; \
	  log=$(REPORT_DIR)/test/$$name.txt; mkdir -p $(REPORT_DIR)/test/$$name; \
	  if $(CLOCK_SETTINGS) env MODES=func CORNERS=SS FLAT=0 REPORT_DIR=$(REPORT_DIR)/test/$$name $${settings//,/ } \
	    scripts/clock_report.sh > $$log 2>&1; then \
	    echo "$$name: the clock report passed a bad input"; exit 1; \
	  elif grep -q "^FAIL: .*$$expected" $$log; then \
	    grep -m 1 "^FAIL: .*$$expected" $$log; echo "$$name: rejected as expected"; \
	  else \
	    cat $$log; echo "$$name: failed, but not on its case"; exit 1; \
	  fi; \
	done

# TILE LATENCY
# The tile's clock insertion in the early views that the top is balanced to,
# against the routed tile's views (scripts/tile_latency.py);
# tile-latency-test shows it refusing a view without a clock tree path.
.PHONY: tile-latency tile-latency-test
tile-latency: $(TILE_EARLY_DIR)/views.done $(TILE_DIR)/views.done
	@mkdir -p $(REPORT_DIR)
	$(PYTHON) scripts/tile_latency.py $(TILE_EARLY_DIR) $(TILE_DIR) | tee $(REPORT_DIR)/tile_latency.txt
tile-latency-test: $(TILE_EARLY_DIR)/views.done
	@rm -rf $(REPORT_DIR)/latency-test; mkdir -p $(REPORT_DIR)/latency-test
	@for corner in SS FF TT; do \
	  sed 's/max_clock_tree_path/no_clock_tree_path/' $(TILE_EARLY_DIR)/gse_tile_$$corner.lib > $(REPORT_DIR)/latency-test/gse_tile_$$corner.lib; \
	done
	@if $(PYTHON) scripts/tile_latency.py $(TILE_EARLY_DIR) $(REPORT_DIR)/latency-test > $(REPORT_DIR)/latency-test/log 2>&1; then \
	  echo "tile_latency.py passed a view without clock tree paths"; exit 1; \
	elif grep -q "no max_clock_tree_path" $(REPORT_DIR)/latency-test/log; then \
	  echo "rejected as expected"; \
	else \
	  cat $(REPORT_DIR)/latency-test/log; echo "tile_latency.py failed, but not on the missing path"; exit 1; \
	fi
