# HAND-OFF VIEWS
# Each level's views under build/NAME/handoff: GDS, abstract, Liberty of each
# corner, netlist, SPEF and one SDC a mode and corner, then from the final database the
# scan chain table, the feed map with its picture and, for the tile, the spine
# pin order, and last the manifest of the folder. The folder is emptied first,
# so that the manifest lists this run's files alone.
define handoff_files
	@rm -rf $(BUILD_DIR)/$(1)/handoff
	@mkdir -p $(BUILD_DIR)/$(1)/handoff
	@for mode in func capture shift; do for corner in SS FF TT; do \
	  echo "$(1) handoff SDC $$mode $$corner"; \
	  BLOCK=$(1) MODE=$$mode CORNER=$$corner OUT_DIR=$(BUILD_DIR)/$(1) LIB_DIR=$(LIB_DIR) FLOW_HOME=$(FLOW_HOME) NUM_THREADS=$(NUM_THREADS) \
	    $(OPENROAD) -no_init -no_splash -exit -threads $(NUM_THREADS) flow/handoff_sdc.tcl > $(BUILD_DIR)/$(1)/handoff_$$mode$$corner.log 2>&1 \
	    || { tail -20 $(BUILD_DIR)/$(1)/handoff_$$mode$$corner.log; exit 1; }; \
	done; done
	cp $(BUILD_DIR)/$(1)/final.gds $(BUILD_DIR)/$(1)/$(1).lef $(BUILD_DIR)/$(1)/$(1)_SS.lib $(BUILD_DIR)/$(1)/$(1)_FF.lib \
	  $(BUILD_DIR)/$(1)/$(1)_TT.lib $(BUILD_DIR)/$(1)/final.v $(BUILD_DIR)/$(1)/final.spef $(BUILD_DIR)/$(1)/handoff/
endef

# handoff_tables(level, files): the tables made by the targets below, then the manifest
define handoff_tables
	cp $(2) $(BUILD_DIR)/$(1)/handoff/
	$(PYTHON) scripts/handoff_manifest.py $(BUILD_DIR)/$(1)/handoff
	@ls -l $(BUILD_DIR)/$(1)/handoff
endef

.PHONY: handoff handoff-tile handoff-top
handoff: handoff-tile handoff-top
handoff-tile: $(TILE_DIR)/final.gds $(TILE_DIR)/views.done
	$(call handoff_files,gse_tile)
	$(MAKE) --no-print-directory pin-order scan-table-tile supply-map-tile
	$(call handoff_tables,gse_tile,$(PIN_ORDER_DIR)/gse_tile.pin_order.csv $(SCAN_DIR)/gse_tile.scan_chains.csv \
	  $(SUPPLY_DIR)/gse_tile.supply_map.csv $(SUPPLY_DIR)/gse_tile.supply_map.png)
handoff-top: $(TOP_DIR)/final.gds $(TOP_DIR)/views.done handoff-tile
	$(call handoff_files,lakeshore_gse)
	$(MAKE) --no-print-directory scan-table-top supply-map-top
	$(call handoff_tables,lakeshore_gse,$(SCAN_DIR)/lakeshore_gse.scan_chains.csv \
	  $(SUPPLY_DIR)/lakeshore_gse.supply_map.csv $(SUPPLY_DIR)/lakeshore_gse.supply_map.png)

# HAND-OFF SDC CHECK
# Each level's hand-off SDC of each mode against the mode's constraints as
# sign-off reads them, on the level's final netlist with the functional
# sign-off run's parasitics: every port's setup and hold slack within 0.5 ps,
# and the constraints' reference pins those of sign-off's own sessions.
HANDOFF_SDC_DIR := $(BUILD_DIR)/handoff_sdc
handoff_sdc_check = LEVEL=$(1) NETLIST=$(BUILD_DIR)/$(1)/final.v \
  PARASITICS=$(BUILD_DIR)/signoff/$(1)-func/parasitics SIGNOFF_TIMING=$(BUILD_DIR)/signoff/$(1)-func/timing \
  HANDOFF_DIR=$(2) OUT=$(HANDOFF_SDC_DIR)/$(3) LIB_DIR=$(LIB_DIR) scripts/handoff_sdc_check.sh

.PHONY: handoff-sdc-check handoff-sdc-check-tile handoff-sdc-check-top handoff-sdc-check-test
handoff-sdc-check: handoff-sdc-check-tile handoff-sdc-check-top
handoff-sdc-check-tile: | $(LIB_FILES)
	$(call handoff_sdc_check,gse_tile,$(TILE_DIR)/handoff,gse_tile)
handoff-sdc-check-top: | $(LIB_FILES)
	$(call handoff_sdc_check,lakeshore_gse,$(TOP_DIR)/handoff,lakeshore_gse)

# The tile's hand-off SDC of the functional mode as committed at e9e5013, one for
# every corner, written without parasitics (every core-clock port delay named
# an idle spare flop), must fail against the signed-off tile.
handoff-sdc-check-test: | $(LIB_FILES)
	@mkdir -p $(HANDOFF_SDC_DIR)/test/views
	@for corner in SS FF TT; do git show e9e5013:views/gse_tile/gse_tile.func.sdc > $(HANDOFF_SDC_DIR)/test/views/gse_tile.func.$$corner.sdc; done
	@if MODES=func $(call handoff_sdc_check,gse_tile,$(HANDOFF_SDC_DIR)/test/views,test/run) > $(HANDOFF_SDC_DIR)/test/log 2>&1; then \
	  cat $(HANDOFF_SDC_DIR)/test/log; echo "the hand-off SDC check passed the SDC written without parasitics"; exit 1; \
	elif grep -q "^FAIL: gse_tile func .*in the hand-off SDC against" $(HANDOFF_SDC_DIR)/test/log; then \
	  grep -m 2 "^FAIL" $(HANDOFF_SDC_DIR)/test/log; grep "^handoff-sdc" $(HANDOFF_SDC_DIR)/test/log; echo "rejected as expected"; \
	else \
	  cat $(HANDOFF_SDC_DIR)/test/log; echo "the hand-off SDC check failed, but not on a port slack"; exit 1; \
	fi

# A folder with an empty view must be refused.
.PHONY: handoff-manifest-test
handoff-manifest-test:
	@rm -rf $(BUILD_DIR)/handoff-test; mkdir -p $(BUILD_DIR)/handoff-test
	@echo "VERSION 5.8 ;" > $(BUILD_DIR)/handoff-test/block.lef; touch $(BUILD_DIR)/handoff-test/block_SS.lib
	@if $(PYTHON) scripts/handoff_manifest.py $(BUILD_DIR)/handoff-test > $(BUILD_DIR)/handoff-test.log 2>&1; then \
	  echo "handoff_manifest.py passed an empty file"; exit 1; \
	elif grep "^MANIFEST FAIL: .*block_SS.lib" $(BUILD_DIR)/handoff-test.log; then \
	  echo "rejected as expected"; \
	else \
	  cat $(BUILD_DIR)/handoff-test.log; echo "handoff_manifest.py failed, but not on the empty file"; exit 1; \
	fi

# COMMITTED VIEWS
# The small views of each level, copied from its hand-off folder into views/NAME
# for the release commit. The [[rebuilt]] entries of each level's sign-off
# configuration compare them with the next build's.
small_views = $(1).lef $(foreach corner,SS FF TT,$(1)_$(corner).lib) \
  $(foreach mode,func capture shift,$(foreach corner,SS FF TT,$(1).$(mode).$(corner).sdc)) $(1).scan_chains.csv

.PHONY: handoff-views handoff-views-tile handoff-views-top
handoff-views: handoff-views-tile handoff-views-top
handoff-views-tile: handoff-tile
	@mkdir -p views/gse_tile
	cp $(addprefix $(TILE_DIR)/handoff/,$(call small_views,gse_tile) gse_tile.pin_order.csv) views/gse_tile/
handoff-views-top: handoff-top
	@mkdir -p views/lakeshore_gse
	cp $(addprefix $(TOP_DIR)/handoff/,$(call small_views,lakeshore_gse)) views/lakeshore_gse/

# PIN ORDER
# The tile's spine-edge pin order from its database, held to the interface.
# The pins are placed by the floorplan, so any stage from it on will do:
# make pin-order PIN_ORDER_DB=build/gse_tile/floorplan.odb
PIN_ORDER_DB ?= $(TILE_DIR)/final.odb
PIN_ORDER_DIR := $(BUILD_DIR)/pin_order
PIN_ORDER = $(OPENROAD) -python -exit scripts/pin_order.py

.PHONY: pin-order pin-order-test
pin-order:
	@mkdir -p $(PIN_ORDER_DIR)
	$(PIN_ORDER) $(PIN_ORDER_DB) $(PIN_ORDER_DIR)/gse_tile.pin_order.csv

# Each case must fail on its own rule: a pin on the west edge, a pin on M3 and
# two groups interleaved.
PIN_ORDER_CASES := wrong_edge:edges wrong_layer:spine.layer swapped:group.order
pin-order-test:
	@mkdir -p $(PIN_ORDER_DIR)/cases
	@test -f $(PIN_ORDER_DB) || { echo "no database $(PIN_ORDER_DB)"; exit 1; }
	@for case in $(PIN_ORDER_CASES); do \
	  name=$${case%%:*}; rule=$${case#*:}; copy=$(PIN_ORDER_DIR)/cases/$$name; \
	  PIN_CASE_DB=$$copy.odb $(OPENROAD) -no_init -no_splash -exit -threads 1 -db $(PIN_ORDER_DB) \
	    tests/cases/pin_order_$$name.tcl > $$copy.log 2>&1 || { tail -5 $$copy.log; echo "$$name could not be applied"; exit 1; }; \
	  if $(PIN_ORDER) $$copy.odb $$copy.csv > $$copy.check.log 2>&1; then \
	    echo "$$name: the pin order passed a misplaced pin"; exit 1; \
	  elif grep -q "^FAIL $$rule:" $$copy.check.log; then \
	    grep "^FAIL $$rule:" $$copy.check.log; echo "$$name: rejected as expected"; \
	  else \
	    tail -5 $$copy.check.log; echo "$$name: failed, but not on its rule"; exit 1; \
	  fi; \
	done

# SCAN CHAIN TABLES
# The scan check with its chain table of each level: chain, ports, shift phase,
# length, lockup latches, first and last flop. The top's table also gives the
# tiles' chains at the top's ports, with the tile's lengths and flops.
.PHONY: scan-table scan-table-tile scan-table-top
scan-table: scan-table-tile scan-table-top
scan-table-tile:
	@mkdir -p $(SCAN_DIR)
	$(SCAN_CHAINS) $(SCAN_TILE_DB) --description $(SCAN_TILE_CHAINS) --table $(SCAN_DIR)/gse_tile.scan_chains.csv
scan-table-top: scan-table-tile
	$(SCAN_CHAINS) $(SCAN_TOP_DB) --description $(SCAN_TOP_CHAINS) --table $(SCAN_DIR)/lakeshore_gse.scan_chains.csv \
	  --tile-table $(SCAN_DIR)/gse_tile.scan_chains.csv

# FEED MAPS
# Where each level's drop analysis is fed: the top's bumps and their M9 feed
# points, which must equal the lists in its load variants, and the tile's
# supply pins. A table and a picture each.
SUPPLY_DIR := $(BUILD_DIR)/supply
SUPPLY_TILE_DB ?= $(TILE_DIR)/final.odb
SUPPLY_TOP_DB ?= $(TOP_DIR)/final.odb
LOAD_VARIANTS := signoff/lakeshore_gse.func.toml signoff/lakeshore_gse.shift.toml

# supply_picture(level, title)
define supply_picture
	klayout -zz -rd table=$(SUPPLY_DIR)/$(1).supply_map.csv -rd outline=$(SUPPLY_DIR)/$(1).outline \
	  -rd png=$(SUPPLY_DIR)/$(1).supply_map.png -rd title="$(2)" -r scripts/supply_map.py
endef

.PHONY: supply-map supply-map-tile supply-map-top supply-map-test
supply-map: supply-map-tile supply-map-top
supply-map-tile:
	@mkdir -p $(SUPPLY_DIR)
	$(OPENROAD) -python -exit scripts/supply_pins.py $(SUPPLY_TILE_DB) $(SUPPLY_DIR)/gse_tile.supply_map.csv $(SUPPLY_DIR)/gse_tile.outline
	$(call supply_picture,gse_tile,gse_tile: supply pins on their highest layer)
supply-map-top:
	@mkdir -p $(SUPPLY_DIR)
	DB=$(SUPPLY_TOP_DB) TABLE=$(SUPPLY_DIR)/lakeshore_gse.supply_map.csv OUTLINE=$(SUPPLY_DIR)/lakeshore_gse.outline \
	  CHECK_FILES="$(LOAD_VARIANTS)" $(OPENROAD) -no_init -no_splash -exit scripts/bump_sources.tcl
	$(call supply_picture,lakeshore_gse,lakeshore_gse: bumps on a 50 um pitch with 20 um pads and their M9 feed points)

# Feed points 1 um off the straps' places must be found stale.
supply-map-test:
	@mkdir -p $(SUPPLY_DIR)/test
	@if DB=$(SUPPLY_TOP_DB) CHECK_FILES=tests/cases/bump_sources_stale.toml \
	  $(OPENROAD) -no_init -no_splash -exit scripts/bump_sources.tcl > $(SUPPLY_DIR)/test/stale.log 2>&1; then \
	  echo "bump_sources.tcl passed stale feed points"; exit 1; \
	elif grep "feed points differ" $(SUPPLY_DIR)/test/stale.log; then \
	  echo "rejected as expected"; \
	else \
	  tail -5 $(SUPPLY_DIR)/test/stale.log; echo "bump_sources.tcl failed, but not on the stale lists"; exit 1; \
	fi

# DROP REPORTS
# One report and drop map per level, load and rail, from the sign-off runs of
# 'make signoff' (build/signoff/LEVEL-LOAD). Nothing is analysed here.
IR_DIR := $(BUILD_DIR)/ir
IR_RUNS ?= $(BUILD_DIR)/signoff
IR_LOADS ?= func shift

# ir_report(level, outline)
define ir_report
	@for load in $(IR_LOADS); do \
	  $(PYTHON) scripts/ir_report.py $(1) $$load $(IR_RUNS)/$(1)-$$load $(IR_DIR) --outline $(2) || exit 1; \
	done
endef

.PHONY: ir-report ir-report-tile ir-report-top ir-report-test
ir-report: ir-report-tile ir-report-top
ir-report-tile: supply-map-tile
	$(call ir_report,gse_tile,$(SUPPLY_DIR)/gse_tile.outline)
ir-report-top: supply-map-top
	$(call ir_report,lakeshore_gse,$(SUPPLY_DIR)/lakeshore_gse.outline)

# A run that left out the ir check must be refused.
ir-report-test:
	@rm -rf $(IR_DIR)/test; mkdir -p $(IR_DIR)/test/run
	@cp tests/cases/ir_report_no_drop.json $(IR_DIR)/test/run/report.json
	@if $(PYTHON) scripts/ir_report.py gse_tile func $(IR_DIR)/test/run $(IR_DIR)/test > $(IR_DIR)/test/log 2>&1; then \
	  echo "ir_report.py passed a run without its ir check"; exit 1; \
	elif grep "^IR REPORT FAIL: the run has no ir check" $(IR_DIR)/test/log; then \
	  echo "rejected as expected"; \
	else \
	  cat $(IR_DIR)/test/log; echo "ir_report.py failed, but not on the missing check"; exit 1; \
	fi

# CI
# The pin order on the placed tile and the bad-input cases that need no routed
# build, a few seconds in all.
.PHONY: ci-handoff
ci-handoff: $(TILE_DIR)/place_global.odb
	$(MAKE) --no-print-directory pin-order pin-order-test PIN_ORDER_DB=$<
	$(MAKE) --no-print-directory handoff-manifest-test ir-report-test
