# A copy of a spared database with two more spare inverters in use, each in
# an island that the source list leaves alone. The listed one is put in front
# of an input of its nearest cell, and the unlisted one takes over such an
# input by itself. The new list is the source list with the listed one added.
read_db $::env(SPARE_SOURCE_ODB)
set block [ord::get_db_block]

proc output_of { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  error "spare_report_unlisted: [$inst getName] has no output"
}

proc spare_inverter { island } {
  set inst [$::block findInst spare_${island}_inv_0]
  if { $inst == "NULL" } {
    error "spare_report_unlisted: no spare_${island}_inv_0"
  }
  return $inst
}

proc nearest_input { spare } {
  lassign [$spare getLocation] x y
  set nearest ""
  set found "NULL"
  foreach inst [$::block getInsts] {
    if { [string match spare_* [$inst getName]] || [[$inst getMaster] isBlock] || [$inst getName] in $::loaded } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
        lassign [$inst getLocation] load_x load_y
        set d [expr { abs($load_x - $x) + abs($load_y - $y) }]
        if { $nearest == "" || $d < $nearest } {
          set nearest $d
          set found $iterm
        }
        break
      }
    }
  }
  lappend ::loaded [[$found getInst] getName]
  return $found
}

proc pin_name { iterm } {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# SOURCE LIST
set listed ""
set taken {}
if { [info exists ::env(SPARE_SOURCE_USED)] && $::env(SPARE_SOURCE_USED) ne "" } {
  set channel [open $::env(SPARE_SOURCE_USED) r]
  set listed [read $channel]
  close $channel
  foreach line [split $listed "\n"] {
    if { [regexp {^spare_(i[0-9][0-9])_} $line -> island] } {
      lappend taken $island
    }
  }
}
if { $listed eq "" } {
  set listed "# spare output_net inputs loads function\n"
} elseif { [string index $listed end] ne "\n" } {
  append listed "\n"
}

# ISLANDS
set islands {}
foreach inst [$block getInsts] {
  if { [regexp {^spare_(i[0-9][0-9])_tiehi$} [$inst getName] -> island] && $island ni $taken } {
    lappend islands $island
  }
}
if { [llength $islands] < 2 } {
  error "spare_report_unlisted: [llength $islands] islands without used spares, two needed"
}
lassign [lsort $islands] listed_island unlisted_island
set loaded {}

# LISTED INVERTER
# Odb refuses to connect a pin of a dont_touch cell, so the flag is cleared
# for the edit and set again.
set inverter [spare_inverter $listed_island]
set load [nearest_input $inverter]
set source_net [$load getNet]
set net [odb::dbNet_create $block spare_case_listed]
$load disconnect
$load connect $net
$inverter setDoNotTouch 0
[$inverter findITerm A] disconnect
[$inverter findITerm A] connect $source_net
[output_of $inverter] connect $net
$inverter setDoNotTouch 1
append listed "[$inverter getName] [$net getName] A=[$source_net getName] [pin_name $load]\
  inverter in front of [pin_name $load]\n"
puts "spare_report_unlisted: listed [$inverter getName] drives [pin_name $load]"

# UNLISTED INVERTER
set inverter [spare_inverter $unlisted_island]
set load [nearest_input $inverter]
set net [odb::dbNet_create $block spare_case_unlisted]
$load disconnect
$load connect $net
$inverter setDoNotTouch 0
[output_of $inverter] connect $net
$inverter setDoNotTouch 1
puts "spare_report_unlisted: unlisted [$inverter getName] drives [pin_name $load]"

set channel [open $::env(SPARE_FAULTS_USED) w]
puts -nonewline $channel $listed
close $channel
write_db $::env(SPARE_FAULTS_ODB)
