# CLOCK GROUPS AND SCAN LINKS
# The flops behind one clock gate, or on one ungated clock, form a clock
# group. These walk the database: up a flop's clock net to its gate or clock
# port, and back from a scan input across buffers to the flop that drives it.
proc group_driver_inst { net } {
  if { $net == "NULL" } {
    return "NULL"
  }
  set driver [$net getFirstOutput]
  if { $driver == "NULL" } {
    return "NULL"
  }
  return [$driver getInst]
}

proc group_input_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# The clock gate above a flop, or the clock port that drives its tree
proc clock_group_of { inst } {
  set net [[$inst findITerm CLK] getNet]
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set driver [group_driver_inst $net]
    if { $driver == "NULL" } {
      if { $net != "NULL" && [llength [$net getBTerms]] > 0 } {
        return [[lindex [$net getBTerms] 0] getName]
      }
      return ""
    }
    if { [string match ICG* [[$driver getMaster] getName]] } {
      return [$driver getName]
    }
    set net [group_input_net $driver]
  }
  return ""
}

# The scan flop that drives a scan input, across buffers
proc scan_source_of { inst } {
  set net [[$inst findITerm SI] getNet]
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set driver [group_driver_inst $net]
    if { $driver == "NULL" } {
      return "NULL"
    }
    set master [[$driver getMaster] getName]
    if { [string match SDFH* $master] } {
      return $driver
    }
    if { ![string match BUF* $master] } {
      return "NULL"
    }
    set net [group_input_net $driver]
  }
  return "NULL"
}

# The scan port that drives a scan input across buffers, or ""
proc scan_port_of { inst } {
  set net [[$inst findITerm SI] getNet]
  for { set depth 0 } { $depth < 64 } { incr depth } {
    if { $net == "NULL" } {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if { [string match scan_in* [$bterm getName]] } {
        return [$bterm getName]
      }
    }
    set driver [group_driver_inst $net]
    if { $driver == "NULL" || ![string match BUF* [[$driver getMaster] getName]] } {
      return ""
    }
    set net [group_input_net $driver]
  }
  return ""
}
