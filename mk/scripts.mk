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

# SCAN-ENABLE TIMING
# test_mode and scan_en against their 4 ns budget in the scan-enable view,
# where neither is held constant: the tile alone and the cluster (the tiles as
# their netlists), from the functional sign-off runs' netlists and parasitics,
# at SS and FF, one session a level and corner.
SE_DIR := $(BUILD_DIR)/scan_enable
SE_LEVELS ?= gse_tile lakeshore_gse
SE_SETTINGS = LIB_DIR=$(LIB_DIR) TILE_NETLIST=$(FLAT_TILE_NETLIST) TOP_NETLIST=$(FLAT_TOP_NETLIST) NO_PARASITICS=0
define scan_enable_run
	@mkdir -p $(SE_DIR)
	$(SE_SETTINGS) LEVEL=$(1) CORNER=$(2) SDC=constraints/$(1).scan_enable.sdc OUT=$(SE_DIR) \
	  TILE_SPEF=$(FLAT_TILE_OUT)/parasitics/$(2).spef TOP_SPEF=$(FLAT_TOP_OUT)/parasitics/$(2).spef \
	  timeout 3600 $(STA) -threads $(SCRIPT_THREADS) -no_init -no_splash -exit scripts/scan_enable_timing.tcl \
	  > $(SE_DIR)/$(1)-$(2).log 2>&1; code=$$?; grep -E "^(FAIL|scan-enable )" $(SE_DIR)/$(1)-$(2).log; \
	  grep -q "^scan-enable $(1) $(2): PASS" $(SE_DIR)/$(1)-$(2).log || { echo "scan-enable $(1) $(2): no pass (code $$code, $(SE_DIR)/$(1)-$(2).log)"; exit 1; }
endef
STA ?= sta

.PHONY: scan-enable-timing scan-enable-timing-tile scan-enable-timing-top scan-enable-timing-test
scan-enable-timing: scan-enable-timing-tile scan-enable-timing-top
scan-enable-timing-tile: | $(LIB_FILES)
	$(call scan_enable_run,gse_tile,SS)
	$(call scan_enable_run,gse_tile,FF)
scan-enable-timing-top: | $(LIB_FILES)
	$(call scan_enable_run,lakeshore_gse,SS)
	$(call scan_enable_run,lakeshore_gse,FF)

# Each case must fail with its own FAIL line: the tile's placed netlist with
# scan_en's input delay raised to 9.5 ns of the 10 ns shift period (setup), the
# synthesised netlist, whose flops are not yet scan flops, and a netlist that
# is not there (unread file). In development mode without parasitics, which is
# never a pass, so only the FAIL line counts; the same placed netlist with the
# view as committed has no FAIL line.
SE_CASES := \
  late_budget:setup.slack.*scan_en:TILE_NETLIST=$(SE_DIR)/test/tile_placed.v,SDC=tests/cases/scan_enable_late_budget.sdc \
  no_scan_flops:no.scan.flop:TILE_NETLIST=$(TILE_DIR)/synth.v \
  missing:cannot.read:TILE_NETLIST=tests/cases/scan_enable_missing.v
$(SE_DIR)/test/tile_placed.v: $(TILE_DIR)/place_detail.odb
	@mkdir -p $(@D)
	BLOCK=gse_tile OUT_DIR=$(TILE_DIR) LIB_DIR=$(LIB_DIR) FLOW_HOME=$(FLOW_HOME) NUM_THREADS=1 NETLIST=$@ STAGE=place_detail \
	  $(OPENROAD) -no_init -no_splash -exit -threads 1 scripts/write_netlist.tcl > $(@D)/write_netlist.log 2>&1
scan-enable-timing-test: $(SE_DIR)/test/tile_placed.v | $(LIB_FILES)
	@for case in $(SE_CASES); do \
	  IFS=: read name expected settings <<< "$$case"; \
	  out=$(SE_DIR)/test/$$name; mkdir -p $$out; \
	  if env LIB_DIR=$(LIB_DIR) LEVEL=gse_tile CORNER=SS SDC=constraints/gse_tile.scan_enable.sdc OUT=$$out NO_PARASITICS=1 \
	    TILE_SPEF=none TOP_SPEF=none TOP_NETLIST=none $${settings//,/ } \
	    $(STA) -threads $(SCRIPT_THREADS) -no_init -no_splash -exit scripts/scan_enable_timing.tcl > $$out/log 2>&1; then \
	    echo "$$name: scan-enable timing passed a bad input"; exit 1; \
	  elif grep -q "^FAIL: .*$$expected" $$out/log; then \
	    grep -m 1 "^FAIL: .*$$expected" $$out/log; echo "$$name: rejected as expected"; \
	  else \
	    tail -5 $$out/log; echo "$$name: failed, but not on its case"; exit 1; \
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
