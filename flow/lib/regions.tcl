# Fence the cells that match PATTERNS (instance names, as get_cells takes them)
# into BOX {x1 y1 x2 y2} (um) for global placement, unless an earlier fence holds
# them. Other cells stay out of the box. Returns the cells' area.
proc fence_cells {name patterns box} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  lassign $box x1 y1 x2 y2
  odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  set area 0.0
  set count 0
  foreach pattern $patterns {
    foreach cell [get_cells -quiet $pattern] {
      set inst [sta::sta_to_db_inst $cell]
      if {[$inst getRegion] ne "NULL"} {
        continue
      }
      $region addInst $inst
      $group addInst $inst
      set master [$inst getMaster]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      incr count
    }
  }
  puts [format "fence %s: %d cells, %.0f um2 in %.0f um2" $name $count $area \
    [expr {($x2 - $x1) * ($y2 - $y1)}]]
  if {$count == 0} {
    puts "WARNING: fence $name matches no cell ($patterns)"
  }
  return $area
}

# Drop every fence once global placement has put the units in place, so that
# repair buffers and the legaliser are free to use any row.
proc release_fences {} {
  set block [ord::get_db_block]
  foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
  }
  foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
  }
}

# Total area (um2) of the cells that match PATTERNS and no fence holds yet.
proc cell_area {patterns} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set area 0.0
  foreach pattern $patterns {
    foreach cell [get_cells -quiet $pattern] {
      set inst [sta::sta_to_db_inst $cell]
      if {[$inst getRegion] ne "NULL"} {
        continue
      }
      set master [$inst getMaster]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  return $area
}
