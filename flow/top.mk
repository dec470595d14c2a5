# TOP
# The eight tiles enter the top as hardened macros, by the abstract and the timing
# model of each corner from the tile's views stage. The top's stages rerun when
# those views change, not only when the tile's scripts do.
TILE_VIEW_FILES := $(TILE_DIR)/gse_tile.lef $(foreach corner,SS FF TT,$(TILE_DIR)/gse_tile_$(corner).lib)
TOP_SETUP := flow/lakeshore_gse/setup.tcl

$(TILE_VIEW_FILES): $(TILE_DIR)/views.done ;

# The shared synthesis script, then the tile instances' parameters dropped.
$(TOP_DIR)/synth.key: FORCE
	$(call stage_key,$(TOP_RTL) flow/synth.tcl flow/top_synth.tcl $(SYNTH_LIB) $(TOP_SETUP),$(TOP_RTL))
$(TOP_DIR)/synth.v: $(TOP_DIR)/synth.key | $(LIB_FILES)
	@echo "lakeshore_gse synth: log in $(TOP_DIR)/synth.log"
	@BLOCK=lakeshore_gse OUT_DIR=$(TOP_DIR) LIB_DIR=$(LIB_DIR) RTL_FILES="$(TOP_RTL)" \
	  $(YOSYS) -q -l $(TOP_DIR)/synth.log -c flow/top_synth.tcl > /dev/null \
	  || { tail -20 $(TOP_DIR)/synth.log; exit 1; }

$(TOP_DIR)/floorplan.key: $(TOP_DIR)/synth.key $(TILE_VIEW_FILES) FORCE
	$(call stage_key,$< $(TILE_VIEW_FILES) flow/floorplan.tcl $(FLOW_LIB) $(TOP_SETUP) flow/lakeshore_gse/floorplan.tcl)
$(TOP_DIR)/floorplan.odb: $(TOP_DIR)/floorplan.key $(TOP_DIR)/synth.v
	$(call run_openroad,lakeshore_gse,floorplan)

$(TOP_DIR)/place_global.key: $(TOP_DIR)/floorplan.key FORCE
	$(call stage_key,$< flow/place_global.tcl $(FLOW_LIB) $(TOP_SETUP) $(wildcard constraints/lakeshore_gse.*))
$(TOP_DIR)/place_global.odb: $(TOP_DIR)/place_global.key $(TOP_DIR)/floorplan.odb
	$(call run_openroad,lakeshore_gse,place_global)

$(TOP_DIR)/place_detail.key: $(TOP_DIR)/place_global.key FORCE
	$(call stage_key,$< flow/place_detail.tcl $(FLOW_LIB) $(TOP_SETUP) flow/lakeshore_gse/eco.tcl)
$(TOP_DIR)/place_detail.odb: $(TOP_DIR)/place_detail.key $(TOP_DIR)/place_global.odb
	$(call run_openroad,lakeshore_gse,place_detail)

.PHONY: top-synth top-floorplan top-place-global top-place
top-synth: $(TOP_DIR)/synth.v
top-floorplan: $(TOP_DIR)/floorplan.odb
top-place-global: $(TOP_DIR)/place_global.odb
top-place: $(TOP_DIR)/place_detail.odb
