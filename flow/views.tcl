source flow/lib/kit.tcl
source flow/lib/openroad.tcl
source flow/$::env(BLOCK)/setup.tcl

# One corner a session, since with several loaded every view would get the slow
# corner's clock-to-output times. The views go to VIEWS_DIR where it is set (the
# tile's early views), else beside the databases.
set corner $::env(CORNER)
set views_dir $::env(OUT_DIR)
if {[info exists ::env(VIEWS_DIR)] && $::env(VIEWS_DIR) ne ""} {
  set views_dir $::env(VIEWS_DIR)
  file mkdir $views_dir
}
load_kit $corner
open_stage $::env(VIEWS_FROM)
read_sdc constraints/$design.model.sdc
set_propagated_clock [all_clocks]
if {$::env(VIEWS_FROM) eq "final"} {
  read_spef $::env(OUT_DIR)/final.spef
} else {
  # The same estimate as the tree stage's: clock wires at M5's resistance.
  # With the platform's clock estimate alone, the views read the tile's
  # insertion 31 to 48 ps over the routed tile's.
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# TIMING MODEL
write_timing_model -library_name ${design}_$corner -cell_name $design \
  $views_dir/${design}_$corner.lib

# ABSTRACT
# Every layer the tile uses is obstructed over the whole tile. The plain abstract
# obstructs only the shapes already in the database (before routing, the straps),
# and the top then routed across the tiles on M3 to M6 instead of M7.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
}
