# SHIFT HOLD
# Hold in shift mode is repaired after the tree, in a session of its own, then
# setup and hold of test_mode and scan_en in the scan-enable view, in another.
$(TILE_DIR)/hold_shift.key: $(TILE_DIR)/cts.key FORCE
	$(call stage_key,$< flow/hold_shift.tcl flow/scan_enable.tcl $(FLOW_LIB) flow/gse_tile/setup.tcl $(TILE_CONSTRAINTS) $(TILE_VIEW_CONSTRAINTS))
$(TILE_DIR)/hold_shift.odb: $(TILE_DIR)/hold_shift.key $(TILE_DIR)/cts.odb
	$(call run_openroad,gse_tile,hold_shift)
	$(call run_openroad,gse_tile,scan_enable)

# GLOBAL ROUTING
$(TILE_DIR)/route_global.key: $(TILE_DIR)/hold_shift.key FORCE
	$(call stage_key,$< flow/route_global.tcl $(FLOW_LIB) flow/gse_tile/setup.tcl,ROUTE_FROM=hold_shift)
$(TILE_DIR)/route_global.odb: export ROUTE_FROM = hold_shift
$(TILE_DIR)/route_global.odb: $(TILE_DIR)/route_global.key $(TILE_DIR)/hold_shift.odb
	$(call run_openroad,gse_tile,route_global)

.PHONY: tile-route-global
tile-route-global: $(TILE_DIR)/route_global.odb

# DETAILED ROUTING AND FINAL FILES
$(TILE_DIR)/route_detail.key: $(TILE_DIR)/route_global.key FORCE
	$(call stage_key,$< flow/route_detail.tcl $(FLOW_LIB) flow/gse_tile/setup.tcl)
$(TILE_DIR)/route_detail.odb: $(TILE_DIR)/route_detail.key $(TILE_DIR)/route_global.odb
	$(call run_openroad,gse_tile,route_detail)

# ROUTED ECO
# The last setup, slew and hold misses, mended by threshold swaps on the
# extracted routed wires, which need no new routing; then, in the apply
# session (route_eco_apply.tcl), slew repair and the functional mode's hold
# buffers on the extracted wires, with the tile's own settings
# (flow/gse_tile/route_eco.tcl): a new detailed route of the whole tile along
# its guides, since the incremental one stopped with DRT-1231 on pins the ECO
# had not touched, in the session and in fresh ones. A route that still stops
# runs again in fresh sessions (flow/eco_session.sh), and where it stops for
# good, the database keeps the swaps alone. The top runs the routed hold
# sessions for every mode after its apply session (top.mk).
$(TILE_DIR)/route_eco.key: $(TILE_DIR)/route_detail.key FORCE
	$(call stage_key,$< flow/route_eco.tcl flow/route_eco_shift.tcl flow/swaps.tcl flow/route_eco_apply.tcl flow/route_eco_lib.tcl flow/route_eco_retry.tcl flow/eco_session.sh flow/gse_tile/route_eco.tcl $(FLOW_LIB) flow/gse_tile/setup.tcl $(TILE_CONSTRAINTS),routed hold: in the apply session)
$(TILE_DIR)/route_eco.odb: $(TILE_DIR)/route_eco.key $(TILE_DIR)/route_detail.odb
	$(call run_openroad,gse_tile,route_eco)
	$(call run_openroad,gse_tile,route_eco_shift)
	$(call run_eco_apply,gse_tile)

# SETUP SWAPS AFTER THE ROUTED ECO
# The apply session routes the tile again after its hold buffers, which move
# setup (route_late.tcl): setup swaps on the new extracted wires, applied in a
# session of their own (route_late_apply.tcl), which saves route_late.
$(TILE_DIR)/route_late.key: $(TILE_DIR)/route_eco.key FORCE
	$(call stage_key,$< flow/route_late.tcl flow/route_late_apply.tcl flow/swaps.tcl flow/gse_tile/route_eco.tcl $(FLOW_LIB) flow/gse_tile/setup.tcl $(TILE_CONSTRAINTS))
$(TILE_DIR)/route_late.odb: $(TILE_DIR)/route_late.key $(TILE_DIR)/route_eco.odb
	$(call run_openroad,gse_tile,route_late)
	$(call run_openroad,gse_tile,route_late_apply)

$(TILE_DIR)/final.key: $(TILE_DIR)/route_late.key FORCE
	$(call stage_key,$< flow/final.tcl $(FLOW_LIB) flow/gse_tile/setup.tcl $(TILE_CONSTRAINTS),FINAL_FROM=route_late)
$(TILE_DIR)/final.odb: export FINAL_FROM = route_late
$(TILE_DIR)/final.odb: $(TILE_DIR)/final.key $(TILE_DIR)/route_late.odb
	$(call run_openroad,gse_tile,final)

# GDS
# The kit's cell layouts merged into the routed DEF by KLayout.
KIT_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LEFS := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
KIT_GDS := $(foreach vt,L R SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
# def_to_gds(block, extra lefs, extra gds). The LEF paths are absolute: the
# reader takes a relative one from the DEF's folder, and with the tile's LEF not
# found it placed the flipped tiles one tile away.
define def_to_gds
	@echo "$(1) gds: log in $(BUILD_DIR)/$(1)/gds.log"
	@klayout -zz -rd tech=$(KIT_DIR)/KLayout/asap7.lyt -rd lefs="$(abspath $(KIT_LEFS) $(2))" -rd gds="$(KIT_GDS) $(3)" \
	  -rd def_file=$(BUILD_DIR)/$(1)/final.def -rd top=$(1) -rd out=$(BUILD_DIR)/$(1)/final.gds \
	  -r scripts/def_to_gds.py > $(BUILD_DIR)/$(1)/gds.log 2>&1 || { tail -20 $(BUILD_DIR)/$(1)/gds.log; exit 1; }
endef
$(TILE_DIR)/final.gds: $(TILE_DIR)/final.odb scripts/def_to_gds.py
	$(call def_to_gds,gse_tile,,)

.PHONY: tile-route tile-route-eco tile-route-late tile-final tile-gds
tile-route: $(TILE_DIR)/route_detail.odb
tile-route-eco: $(TILE_DIR)/route_eco.odb
tile-route-late: $(TILE_DIR)/route_late.odb
tile-final: $(TILE_DIR)/final.odb
tile-gds: $(TILE_DIR)/final.gds
