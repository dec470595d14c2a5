# Technology, cells and the Liberty of the given corners (SS, FF, TT).
proc load_kit {corners} {
  suppress_message STA 1212
  suppress_message PPL 70
  foreach lef [kit_lefs] {
    read_lef $lef
  }
  foreach block $::hard_blocks {
    read_lef [hard_block_view $block lef]
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach library [corner_libraries $corner] {
      read_liberty -corner $corner $library
    }
    foreach block $::hard_blocks {
      read_liberty -corner $corner [hard_block_view $block $corner]
    }
  }
  set_thread_count $::env(NUM_THREADS)
}

proc open_stage {stage} {
  read_db $::env(OUT_DIR)/$stage.odb
}

proc save_stage {stage} {
  write_db $::env(OUT_DIR)/$stage.odb
}

# Mode constraints of the block, and the kit's wire parasitics for estimates.
proc read_constraints {mode} {
  read_sdc constraints/$::design.$mode.sdc
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
}

proc set_routing_layers_of_block {} {
  set_routing_layers -signal $::min_routing_layer-$::max_routing_layer \
    -clock $::min_clock_layer-$::max_routing_layer
}

# Slack, area and the worst paths of a stage, in OUT_DIR/STAGE.timing.rpt.
proc report_stage {stage} {
  set report $::env(OUT_DIR)/$stage.timing.rpt
  set worst [sta::worst_slack_cmd max]
  set total [sta::total_negative_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  set area [sta::format_area [rsz::design_area] 0]
  set utilisation [format %.1f [expr {100.0 * [rsz::utilization]}]]
  set line "$stage: setup WNS [sta::format_time $worst 1] TNS [sta::format_time $total 1] hold WNS [sta::format_time $hold 1] ps, area $area um2, utilisation $utilisation%"
  puts $line
  set stream [open $report w]
  puts $stream $line
  close $stream
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout input_pin} -digits 1 >> $report
  report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 1 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
}

# The abstract (lef) or the timing model of one corner of a hardened block,
# written by its own views stage, or by its early views stage (folder early)
# where BLOCK_VIEWS names that folder.
proc hard_block_view {block view} {
  set folder [file join [file dirname $::env(OUT_DIR)] $block]
  if {[info exists ::env(BLOCK_VIEWS)] && $::env(BLOCK_VIEWS) ne ""} {
    set folder [file join $folder $::env(BLOCK_VIEWS)]
  }
  if {$view eq "lef"} {
    return $folder/$block.lef
  }
  return $folder/${block}_$view.lib
}

# A setting from the block's setup, or the default where the setup has none.
proc block_setting {name default} {
  if {[info exists ::$name]} {
    return [set ::$name]
  }
  return $default
}

# Setup repair with the block's own options, where its setup sets
# setup_repair_options (the top keeps its long-wire repeaters), aiming margin ps
# above zero slack.
proc repair_setup {{margin 0}} {
  repair_timing -setup -setup_margin $margin -max_passes 10 -repair_tns 100 {*}[block_setting setup_repair_options {}]
}

# Legalisation within the block's reach (um, x and y), where its setup sets
# legalise_reach: a repeater over a tile at the top lands up to half a tile from
# the nearest row.
proc legalise {} {
  if {[info exists ::legalise_reach]} {
    detailed_placement -max_displacement $::legalise_reach
  } else {
    detailed_placement
  }
}
