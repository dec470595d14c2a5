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
