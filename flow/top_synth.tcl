source flow/synth.tcl

# BLACK BOX PARAMETERS
# Each tile instance keeps the tile's local parameters as instance parameters,
# which the netlist reader of the later stages rejects. They are dropped and the
# netlist is written again.
foreach module $black_boxes {
  set names {}
  foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} [tee -q -s result.string dump t:$module]] {
    lappend names $name
  }
  foreach name [lsort -unique $names] {
    setparam -unset $name t:$module
  }
}
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
