# SCAN FLOP SWAP
# Every DFFHQNxN becomes SDFHxN of the same flavour with SE on scan_en. SI
# stays open until the chains are stitched after global placement.
set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable_port [$block findBTerm scan_en]
if { $scan_enable_port == "NULL" } {
  error "scan swap: no scan_en port"
}
set scan_enable [$scan_enable_port getNet]
if { $scan_enable == "NULL" } {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_enable_port connect $scan_enable
}

# swapMaster refuses masters with other pins (ODB-0045 termSize), so each
# flop is rebuilt under its own name with its connections carried over.
set swapped 0
set unswapped {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [regexp {^DFFHQNx([0-9])_(ASAP7_75t_[A-Z]+)$} $master_name -> drive suffix] } {
    set twin [$db findMaster SDFHx${drive}_$suffix]
    if { $twin == "NULL" } {
      error "scan swap: $master_name has no twin SDFHx${drive}_$suffix"
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] != "NULL" } {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    foreach { pin net } $connections {
      [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $scan_enable
    incr swapped
  } elseif { [[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] \
      && ![string match ICG* $master_name] \
      && ![string match SDFH* $master_name] } {
    lappend unswapped "[$inst getName] ($master_name)"
  }
}
if { [llength $unswapped] > 0 } {
  error "scan swap: flops without a scan twin: [join $unswapped {, }]"
}

# CLOCK GATES
# Every ICG must open on scan_en, or its registers cannot shift
set gates 0
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    if { [[$inst findITerm SE] getNet] != $scan_enable } {
      error "scan swap: clock gate [$inst getName] has SE off scan_en"
    }
    incr gates
  }
}

puts "scan swap: $swapped flops now SDFH, $gates clock gates on scan_en"
source [file join [file dirname [info script]] connect_supplies.tcl]
