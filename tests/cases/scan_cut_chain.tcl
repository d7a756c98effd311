# The 100th flop of chain 3 loses its scan input, so the chain is cut there
read_db $::env(SCAN_ODB)
set block [ord::get_db_block]

set channel [open $::env(SCAN_CHAINS) r]
set chain -1
set position 0
set cut ""
while { [gets $channel line] >= 0 } {
  if { [regexp {^chain (\d+) } $line -> chain] } {
    set position 0
  } elseif { $chain == 3 && [regexp {^  (\S+)$} $line -> flop] && [incr position] == 100 } {
    set cut $flop
  }
}
close $channel

set inst [$block findInst $cut]
if { $cut == "" || $inst == "NULL" } {
  error "scan_cut_chain: no 100th flop in chain 3"
}
[$inst findITerm SI] disconnect
write_db $::env(SCAN_CUT_ODB)
puts "scan_cut_chain: SI of $cut is open"
