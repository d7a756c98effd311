# Four faults in a copy of a spared database, each in an island of its own:
# a spare output on a real load, a spare input on another island's tie net,
# a spare without dont_touch, and the xor2 of the island farthest from the
# band's centre line removed
read_db $::env(SPARE_SOURCE_ODB)
set block [ord::get_db_block]

proc spare { island type } {
  set inst [$::block findInst spare_${island}_${type}_0]
  if { $inst == "NULL" } {
    error "spare_report_faults: no spare_${island}_${type}_0"
  }
  return $inst
}

proc output_of { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  error "spare_report_faults: [$inst getName] has no output"
}

# ISLANDS
set islands {}
foreach inst [$block getInsts] {
  if { [regexp {^spare_(i[0-9][0-9])_tiehi$} [$inst getName] -> island] } {
    lappend islands [list $island [lindex [$inst getLocation] 1]]
  }
}
if { [llength $islands] < 4 } {
  error "spare_report_faults: [llength $islands] islands, four needed"
}
set middle [expr { ([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2 }]
set by_distance [lsort -integer -decreasing -command {apply {{a b} {
  expr { abs([lindex $a 1] - $::middle) - abs([lindex $b 1] - $::middle) }
}}} $islands]
set far_island [lindex $by_distance 0 0]
lassign [lsort [lmap entry [lrange $by_distance 1 end] { lindex $entry 0 }]] loaded_island moved_island \
  touch_island

# LOADED OUTPUT
# The inverter's output takes over the first input of the nearest cell of
# the design. Odb refuses to connect a pin of a dont_touch cell, so the flag
# is cleared for the edit and set again.
set inverter [spare $loaded_island inv]
lassign [$inverter getLocation] x y
set load "NULL"
set nearest ""
foreach inst [$block getInsts] {
  if { [string match spare_* [$inst getName]] || [[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
      lassign [$inst getLocation] load_x load_y
      set d [expr { abs($load_x - $x) + abs($load_y - $y) }]
      if { $nearest == "" || $d < $nearest } {
        set nearest $d
        set load $iterm
      }
      break
    }
  }
}
set load_net [odb::dbNet_create $block spare_fault_load]
$load disconnect
$load connect $load_net
$inverter setDoNotTouch 0
[output_of $inverter] connect $load_net
$inverter setDoNotTouch 1
puts "spare_report_faults: [$inverter getName] drives [[$load getInst] getName]/[[$load getMTerm] getName]"

# INPUT OFF ITS TIE NET
set nand [spare $moved_island nand2]
set foreign_tie [[output_of [$block findInst spare_${loaded_island}_tiehi]] getNet]
set input [$nand findITerm A]
$nand setDoNotTouch 0
$input disconnect
$input connect $foreign_tie
$nand setDoNotTouch 1
puts "spare_report_faults: [$nand getName]/A on [$foreign_tie getName]"

# NO DONT_TOUCH
set nor [spare $touch_island nor2]
$nor setDoNotTouch 0
puts "spare_report_faults: [$nor getName] without dont_touch"

# ISLAND WITHOUT XOR2
foreach inst [$block getInsts] {
  if { [string match spare_${far_island}_xor2_* [$inst getName]] } {
    puts "spare_report_faults: [$inst getName] removed"
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
}

write_db $::env(SPARE_FAULTS_ODB)
