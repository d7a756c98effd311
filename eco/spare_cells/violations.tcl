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
