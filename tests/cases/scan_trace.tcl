# Chain tracing for the scan cases, through the buffers that repair adds.

# The scan pin (SI, a lockup's D or a scan_out port) that NET reaches.
proc scan_successor {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set master [[$iterm getInst] getMaster]
    if {$pin eq "SI" || ($pin eq "D" && [string match DLL* [$master getName]])} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set inputs 0
    set output ""
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        incr inputs
      }
      if {[$pin isOutputSignal]} {
        set output [$pin getNet]
      }
    }
    if {$inputs == 1 && $output ne "" && $output ne "NULL" && [[$inst getMaster] findMTerm SI] eq "NULL"} {
      set found [scan_successor $output]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

# Cells of chain INDEX in order, flops and lockup latches.
proc scan_chain_cells {index} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set cells {}
  while {1} {
    set next [scan_successor $net]
    if {$next eq "" || [string match {*dbBTerm*} $next]} {
      return $cells
    }
    set inst [$next getInst]
    lappend cells $inst
    set output [$inst findITerm QN]
    if {$output eq "NULL"} {
      set output [$inst findITerm Q]
    }
    set net [$output getNet]
  }
}

# Connect the scan input of INST (SI or D), or the port, to NET.
proc scan_connect_input {target net} {
  if {[string match {*dbBTerm*} $target]} {
    $target disconnect
    $target connect $net
    return
  }
  set pin [$target findITerm SI]
  if {$pin eq "NULL"} {
    set pin [$target findITerm D]
  }
  $pin disconnect
  $pin connect $net
}

proc scan_input_net {inst} {
  set pin [$inst findITerm SI]
  if {$pin eq "NULL"} {
    set pin [$inst findITerm D]
  }
  return [$pin getNet]
}

proc scan_output_net {inst} {
  set pin [$inst findITerm QN]
  if {$pin eq "NULL"} {
    set pin [$inst findITerm Q]
  }
  return [$pin getNet]
}
