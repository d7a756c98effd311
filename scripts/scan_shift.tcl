set database $::env(SCAN_ODB)
set chain_file $::env(SCAN_CHAINS)
set out $::env(SCAN_OUT)

foreach input [list $database $chain_file] {
  if { ![file exists $input] } {
    error "scan shift: $input is missing"
  }
}
file mkdir $out

read_db $database
set block [ord::get_db_block]

# CHAIN LIST
# Every line is a chain header, a flop of the chain above it or a comment.
# Anything else stops the check, so a changed format is never half read.
set chains [dict create]
set current -1
set channel [open $chain_file r]
set line_number 0
while { [gets $channel line] >= 0 } {
  incr line_number
  if { [regexp {^\s*(#.*)?$} $line] } {
    continue
  }
  if { [regexp {^chain (\d+) (\S+) scan_in\[(\d+)\] scan_out\[(\d+)\] (\d+) (true|inverted)$} $line \
      -> index clock_name in_bit out_bit length polarity] } {
    if { $in_bit != $index || $out_bit != $index } {
      error "scan shift: $chain_file:$line_number: chain $index is not on scan_in\[$index\] and scan_out\[$index\]"
    }
    if { [dict exists $chains $index] } {
      error "scan shift: $chain_file:$line_number: chain $index is listed twice"
    }
    dict set chains $index [dict create clock $clock_name length $length polarity $polarity flops {}]
    set current $index
    continue
  }
  if { [regexp {^  (\S+)$} $line -> flop] && $current >= 0 } {
    dict with chains $current {
      lappend flops $flop
    }
    continue
  }
  close $channel
  error "scan shift: $chain_file:$line_number: unparsed line: $line"
}
close $channel

# Eight chains on clk and one on rp_clk, each as long as its list, and each
# inverting exactly when it has an odd number of SDFH stages
set arguments {}
for { set index 0 } { $index < 9 } { incr index } {
  if { ![dict exists $chains $index] } {
    error "scan shift: chain $index is missing from $chain_file"
  }
  set chain [dict get $chains $index]
  set expected_clock [expr { $index < 8 ? "clk" : "rp_clk" }]
  if { [dict get $chain clock] != $expected_clock } {
    error "scan shift: chain $index is on [dict get $chain clock], not $expected_clock"
  }
  set length [dict get $chain length]
  if { $length == 0 || [llength [dict get $chain flops]] != $length } {
    error "scan shift: chain $index lists [llength [dict get $chain flops]] flops for a length of $length"
  }
  set parity [expr { $length % 2 == 1 ? "inverted" : "true" }]
  if { [dict get $chain polarity] != $parity } {
    error "scan shift: chain $index of $length stages is listed as [dict get $chain polarity]"
  }
  foreach flop [dict get $chain flops] {
    set inst [$block findInst $flop]
    if { $inst == "NULL" || ![string match SDFH* [[$inst getMaster] getName]] } {
      error "scan shift: chain $index lists $flop, which is no scan flop of $database"
    }
  }
  lappend arguments "+length$index=$length" "+invert$index=[expr { $length % 2 }]"
  puts [format "chain %d on %-6s %4d flops, %s" $index $expected_clock $length [dict get $chain polarity]]
}
set channel [open $out/chains.args w]
puts $channel [join $arguments " "]
close $channel

# NETLIST
# Taps, fillers and decaps have no signal pin and no model, so they leave
# this copy of the block before it is written. The database file is not
# touched.
set physical 0
foreach inst [$block getInsts] {
  set signal_pins 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if { [lsearch -exact {POWER GROUND} [$mterm getSigType]] < 0 } {
      incr signal_pins
    }
  }
  if { $signal_pins == 0 } {
    odb::dbInst_destroy $inst
    incr physical
  }
}
write_verilog $out/risk_gate.v
puts "scan shift: netlist of $database written to $out/risk_gate.v, $physical physical cells left out"
