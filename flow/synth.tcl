yosys -import
source flow/lib/kit.tcl
source flow/$::env(BLOCK)/setup.tcl
set out $::env(OUT_DIR)

# LIBRARIES
# Slow corner, all three flavours.
set libraries [corner_libraries SS]
set liberty_args {}
foreach library $libraries {
  read_liberty -overwrite -setattr liberty_cell -lib $library
  lappend liberty_args -liberty $library
}
set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}

# ELABORATION
# A hardened block stays a black box at the level above it.
set slang_args [list --top $design --keep-hierarchy --ignore-assertions]
foreach module $black_boxes {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design

# HIERARCHY
synth -top $design -run :fine
foreach cell [concat [tee -q -s result.string select -list-mod =A:liberty_cell] $black_boxes] {
  rtlil::set_attr -mod -uint $cell gate_cost_equivalent 1
}
keep_hierarchy -min_cost $keep_hierarchy_min_cost
synth -top $design -flatten -noabc -run coarse:
tee -o $out/synth_modules.txt ls

# MAPPING
# The kit's full adders are slower than mapped logic at this clock, so no adder map.
chformal -remove
delete t:\$print
yosys rename -wire
opt -purge
dfflibmap -liberty [lindex $libraries 0] {*}$dont_use_args
opt
setundef -zero
# ABC maps to LVT and RVT alone. SLVT is left to timing repair, which swaps only
# the cells of failing paths and so keeps SLVT within its share of the cells.
set mapping_dont_use $dont_use_args
foreach pattern $synthesis_dont_use {
  lappend mapping_dont_use -dont_use $pattern
}
abc -script flow/lib/abc.script {*}$liberty_args {*}$mapping_dont_use
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low

# REPORTS
tee -o $out/synth_check.txt check -mapped
tee -o $out/synth_stat.txt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
