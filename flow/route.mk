# GLOBAL ROUTING
# The tile routes from its clock tree, the top from its placement until it has a
# tree of its own.
$(TILE_DIR)/route_global.key: $(TILE_DIR)/cts.key FORCE
	$(call stage_key,$< flow/route_global.tcl $(FLOW_LIB) flow/gse_tile/setup.tcl,ROUTE_FROM=cts)
$(TILE_DIR)/route_global.odb: export ROUTE_FROM = cts
$(TILE_DIR)/route_global.odb: $(TILE_DIR)/route_global.key $(TILE_DIR)/cts.odb
	$(call run_openroad,gse_tile,route_global)

$(TOP_DIR)/route_global.key: $(TOP_DIR)/place_detail.key FORCE
	$(call stage_key,$< flow/route_global.tcl $(FLOW_LIB) $(TOP_SETUP),ROUTE_FROM=place_detail)
$(TOP_DIR)/route_global.odb: export ROUTE_FROM = place_detail
$(TOP_DIR)/route_global.odb: $(TOP_DIR)/route_global.key $(TOP_DIR)/place_detail.odb
	$(call run_openroad,lakeshore_gse,route_global)

.PHONY: tile-route-global top-route-global
tile-route-global: $(TILE_DIR)/route_global.odb
top-route-global: $(TOP_DIR)/route_global.odb
