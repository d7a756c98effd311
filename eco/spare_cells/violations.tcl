# NET LISTS
# One net a line, with the reason after it, and comments
proc read_names { path } {
  set names {}
  if { [file exists $path] } {
    set channel [open $path r]
    while { [gets $channel line] >= 0 } {
      set line [string trim $line]
      if { $line != "" && ![string match #* $line] } {
        lappend names [lindex [split $line] 0]
      }
    }
    close $channel
  }
  return $names
}

# VIOLATION REPORTS OF THE DETAILED ROUTER
# The reports print names without the escapes that the database keeps
proc database_name { name } {
  if { [[ord::get_db_block] findNet $name] != "NULL" } {
    return $name
  }
  return [string map {[ \\[ ] \\]} $name]
}

proc read_violations { path } {
  set violations {}
  set channel [open $path r]
  set type ""
  while { [gets $channel line] >= 0 } {
    if { [regexp {^violation type: (.*)$} $line -> type] } {
      set sources {}
    } elseif { [regexp {^\s+srcs: (.*)$} $line -> text] } {
      set sources {}
      foreach source [split [string trim $text]] {
        if { $source == "" } {
          continue
        }
        if { [string match net:* $source] } {
          lappend sources [database_name [string range $source 4 end]]
        } else {
          lappend sources $source
        }
      }
    } elseif { [regexp {^\s+bbox = (.*) on Layer (\S+)$} $line -> box layer] } {
      lappend violations [list $type $layer $box $sources]
    } elseif { [string trim $line] != "" } {
      error "spares: unread line in $path: $line"
    }
  }
  close $channel
  return $violations
}

# RELEASE AND BLOCKAGES
# A violation between a held net and a spare cell's pin can only be cleared
# by releasing the held net. A violation between a held wire and a routed
# one becomes a routing blockage on its layer for the next round, so that
# the routed wire keeps away and the held net stays as it is. Violations
# among held nets alone are the start's own and are left as they are.
# Violations among routed nets alone ask for another round with more
# passes, up to the last one.
proc release_violations { violations routed round source } {
  set block [ord::get_db_block]
  set release [open $::env(SPARES_RELEASE_NEXT) w]
  set blockages [open $::env(SPARES_BLOCKAGES_NEXT) w]
  set released [dict create]
  set ours 0
  set among_routed 0
  set blocked 0
  foreach violation $violations {
    lassign $violation type layer box sources
    set held {}
    set spare_pin 0
    set routed_net 0
    foreach name $sources {
      if { [string match inst:spare_* $name] } {
        set spare_pin 1
      } elseif { [dict exists $routed $name] } {
        set routed_net 1
      } elseif { ![string match *:* $name] } {
        lappend held $name
      }
    }
    if { !$spare_pin && !$routed_net } {
      continue
    }
    incr ours
    if { [llength $held] == 0 } {
      incr among_routed
      continue
    }
    if { $source == "check" && !$spare_pin } {
      regexp {\(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $box -> left bottom right top
      puts $blockages "$layer $left $bottom $right $top round $round: $type with [join $sources { and }]"
      incr blocked
      continue
    }
    foreach name $held {
      if { [dict exists $released $name] } {
        continue
      }
      set net [$block findNet $name]
      if { $net == "NULL" } {
        close $release
        error "spares: violation $type on $layer names $name, which is not a net"
      }
      if { [$net getSigType] == "POWER" || [$net getSigType] == "GROUND" } {
        close $release
        error "spares: violation $type on $layer at $box is against supply net $name"
      }
      dict set released $name 1
      puts $release "$name round $round $source: $type on $layer at $box with [join $sources { and }]"
    }
  }
  if { $among_routed > 0 && [dict size $released] == 0 && $blocked == 0 } {
    if { $round == $::env(SPARES_LAST_ROUND) } {
      close $release
      close $blockages
      error "spares: round $round ends with $among_routed violations among the routed nets"
    }
    puts $release "# round $round $source: $among_routed violations among the routed nets"
  }
  close $release
  close $blockages
  puts "spares: round $round $source: $ours violations on the spare nets, [dict size $released] held nets to\
    release, $blocked blockages"
}
