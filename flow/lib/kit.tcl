# ASAP7 SETTINGS
set clock_period_ps 833
set site asap7sc7p5t
set row_height 0.270
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set port_buffer BUFx4_ASAP7_75t_R
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set vt_flavours {L R SL}
set synthesis_dont_use {*_ASAP7_75t_SL}

# Liberty of one corner (SS, TT or FF), unpacked under build/lib by make. The
# LVT sequential library comes first, because flops are mapped from it.
proc corner_libraries {corner} {
  set folder $::env(LIB_DIR)
  set libraries [list $folder/asap7sc7p5t_SEQ_LVT_${corner}.lib]
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      set library $folder/asap7sc7p5t_${group}_${vt}_${corner}.lib
      if {$library ni $libraries} {
        lappend libraries $library
      }
    }
  }
  return $libraries
}

# LIBERTY WITH UNCONDITIONAL CLOCK GATES
# Run-time copies of the sequential libraries without the conditions on the
# clock gates' CLK to GCLK arcs. With SE held at 1 (shift mode) OpenSTA keeps
# only the conditional arc, which passes no rising edge, and every register
# behind a clock gate goes untimed. The arcs' tables are unchanged. Returns the
# corner's libraries with the copies in place of the originals.
proc clock_gate_libraries {corner folder} {
  file mkdir $folder
  set libraries {}
  foreach library [corner_libraries $corner] {
    if {[string match *_SEQ_* $library]} {
      set copy $folder/[file tail $library]
      set source [open $library r]
      set target [open $copy.part w]
      set cell ""
      set pin ""
      set group ""
      while {[gets $source line] >= 0} {
        regexp {^\s*cell\s*\(\s*"?(\w+)"?\s*\)} $line -> cell
        regexp {^\s*pin\s*\(\s*"?(\w+)"?\s*\)} $line -> pin
        regexp {^\s*(timing|internal_power)\s*\(} $line -> group
        if {[string match ICG* $cell] && $pin eq "GCLK" && $group eq "timing" && [regexp {^\s*(when|sdf_cond)\s*:} $line]} {
          continue
        }
        puts $target $line
      }
      close $source
      close $target
      file rename -force $copy.part $copy
      set library $copy
    }
    lappend libraries $library
  }
  return $libraries
}

proc kit_lefs {} {
  set folder $::env(FLOW_HOME)/platforms/asap7/lef
  set lefs [list $folder/asap7_tech_1x_201209.lef]
  foreach vt $::vt_flavours {
    lappend lefs $folder/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  return $lefs
}
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set extraction_rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
