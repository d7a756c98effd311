set pattern 256x128
set roots $argv
if { [llength $roots] == 0 } {
  puts stderr "usage: tclsh scripts/no_256x128.tcl FOLDER..."
  exit 2
}

# Logs and pictures are left out, since they record commands and contain no
# view. Every other file is searched, compressed ones after gunzip.
set skipped {*.log *.png *.jpg}
set kinds {
  netlist  {*.v *.sv *.vg *.rtlil}
  DEF      {*.def}
  LEF      {*.lef *.tlef}
  lef_list {*.lyt *.mk *.cfg}
  Liberty  {*.lib}
  database {*.odb}
  GDS      {*.gds *.gds2 *.gdsii *.oas}
}
set required {netlist LEF Liberty database}

proc kind_of { path } {
  set name [file tail $path]
  if { [string match *.gz $name] } {
    set name [file rootname $name]
  }
  foreach { kind patterns } $::kinds {
    foreach glob_pattern $patterns {
      if { [string match $glob_pattern $name] } {
        return $kind
      }
    }
  }
  return other
}

# Symbolic links are followed, because the platform copy links to the kit
proc files_under { folder } {
  set found {}
  foreach path [glob -nocomplain -directory $folder *] {
    if { [file isdirectory $path] } {
      lappend found {*}[files_under $path]
    } elseif { [file isfile $path] } {
      lappend found $path
    }
  }
  return $found
}

# Searched in blocks that overlap by the pattern's length, so a match
# across two blocks is still seen
proc count_matches { path } {
  set channel [open $path rb]
  if { [string match *.gz $path] } {
    zlib push gunzip $channel
  }
  set overlap [expr { [string length $::pattern] - 1 }]
  set tail ""
  set matches 0
  set bytes 0
  while { 1 } {
    set block [read $channel 8388608]
    if { $block == "" } {
      break
    }
    incr bytes [string length $block]
    set text $tail$block
    set start 0
    while { [set position [string first $::pattern $text $start]] >= 0 } {
      incr matches
      set start [expr { $position + 1 }]
    }
    set tail [string range $text end-[expr { $overlap - 1 }] end]
  }
  close $channel
  return [list $matches $bytes]
}

set counts [dict create]
set sizes [dict create]
set hits {}
foreach { kind patterns } $kinds {
  dict set counts $kind 0
  dict set sizes $kind 0
}
dict set counts other 0
dict set sizes other 0

foreach root $roots {
  if { ![file isdirectory $root] } {
    puts "FAIL: $root is missing"
    puts "NO 256x128 FAIL"
    exit 1
  }
  foreach path [lsort [files_under $root]] {
    set name [file tail $path]
    if { [string first $pattern $name] >= 0 } {
      lappend hits "$path, in its name"
    }
    set skip 0
    foreach glob_pattern $skipped {
      if { [string match $glob_pattern $name] } {
        set skip 1
      }
    }
    if { $skip } {
      continue
    }
    set kind [kind_of $path]
    if { [catch { count_matches $path } result] } {
      puts "FAIL: $path can't be read: $result"
      puts "NO 256x128 FAIL"
      exit 1
    }
    lassign $result matches bytes
    dict incr counts $kind
    dict incr sizes $kind $bytes
    if { $matches > 0 } {
      lappend hits "$path, count $matches"
    }
  }
}

# TABLE
set failed 0
puts [format "%-10s %7s %10s" kind files MB]
foreach kind [dict keys $counts] {
  puts [format "%-10s %7d %10.1f" $kind [dict get $counts $kind] [expr { [dict get $sizes $kind] / 1e6 }]]
  if { [lsearch -exact $required $kind] >= 0 && [dict get $counts $kind] == 0 } {
    puts "FAIL: no $kind found under $roots"
    set failed 1
  }
}
foreach hit $hits {
  puts "FAIL: $pattern in $hit"
  set failed 1
}
if { $failed } {
  puts "NO 256x128 FAIL"
  exit 1
}
puts "NO 256x128 PASS: searched [join $roots {, }]"
