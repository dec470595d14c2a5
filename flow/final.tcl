source flow/lib/kit.tcl
source flow/lib/openroad.tcl
source flow/$::env(BLOCK)/setup.tcl
load_kit {SS FF}
# The stage before this one: the block's FINAL_FROM (the tile's route_late),
# else the routed ECO's.
if {[info exists ::env(FINAL_FROM)] && $::env(FINAL_FROM) ne ""} {
  open_stage $::env(FINAL_FROM)
} else {
  open_stage route_eco
}

# FILL
# Fillers of every threshold flavour, since each row takes its own implant, and
# no decap cells, which placed after routing can break spacing to the wires. The
# routed database is saved before this, so a fill fault costs no routing.
filler_placement $fill_cells
global_connect

# SUPPLY PINS OF DONT_TOUCH CELLS
# global_connect passes over dont_touch instances (ODB-0383), and the spare
# gates and tie cells are dont_touch from the placement stage on, so their
# supply pins were on no net: sign-off's grid check failed the rebuilt tile on
# 600 such pins (its LVS trace passed, since the rails reach the cells). Each
# dont_touch instance's supply pins join the block's supply net of their kind
# here, its dont_touch held off for the connection only.
set supply_nets [dict create]
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] && [$net getSigType] in {POWER GROUND} && ![dict exists $supply_nets [$net getSigType]]} {
    dict set supply_nets [$net getSigType] $net
  }
}
set joined 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![$inst isDoNotTouch]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL" && [dict exists $supply_nets $type]} {
      $inst setDoNotTouch 0
      $iterm connect [dict get $supply_nets $type]
      $inst setDoNotTouch 1
      incr joined
    }
  }
}
puts "final: $joined supply pins of dont_touch cells joined to their nets"
check_placement -verbose
save_stage final

# HAND-OFF FILES
# The netlist leaves out fillers and taps, which have no logic.
set out $::env(OUT_DIR)
write_def $out/final.def
write_verilog -remove_cells [concat $fill_cells $tap_cell] $out/final.v
write_verilog -include_pwr_gnd -remove_cells [concat $fill_cells $tap_cell] $out/final.pg.v

# PARASITICS
# The kit's extraction rules have one process corner, used for both timing corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $out/final.spef

# TIMING
read_constraints func
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_constraints func
read_spef $out/final.spef
report_stage final
set report $out/final.timing.rpt
foreach corner {SS FF} {
  set scene [sta::find_scene $corner]
  set line "final $corner: setup WNS [sta::format_time [sta::worst_slack_scene $scene max] 1] hold WNS [sta::format_time [sta::worst_slack_scene $scene min] 1] ps"
  puts $line
  set stream [open $report a]
  puts $stream $line
  close $stream
}
