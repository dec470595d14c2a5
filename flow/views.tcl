source flow/lib/kit.tcl
source flow/lib/openroad.tcl
source flow/$::env(BLOCK)/setup.tcl

# One corner a session, since with several loaded every view would get the slow
# corner's clock-to-output times.
set corner $::env(CORNER)
load_kit $corner
open_stage cts
read_sdc constraints/$design.model.sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# TIMING MODEL
write_timing_model -library_name ${design}_$corner -cell_name $design \
  $::env(OUT_DIR)/${design}_$corner.lib

# ABSTRACT
if {$corner eq "SS"} {
  write_abstract_lef $::env(OUT_DIR)/$design.lef
}
