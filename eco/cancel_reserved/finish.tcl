# CANCEL STAGE: DONT TOUCH, FILL COUNT AND DATABASE
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/6_0_cancel_spliced.def

set block [ord::get_db_block]

proc cancel_error { message } {
  error "cancel: $message"
}

# DONT TOUCH
# The DEF round trip drops dont_touch, so every spare and tie cell, the two
# used spares included, gets it again
set spares 0
foreach inst [$block getInsts] {
  if { [string match spare_* [$inst getName]] } {
    $inst setDoNotTouch 1
    incr spares
  }
}
puts "cancel: dont_touch set again on $spares spare and tie cells"

# FILL
# The start's fill stays, so no filler is placed and the count must match
set channel [open $::env(CANCEL_FILL_COUNT) r]
set start_fill [string trim [read $channel]]
close $channel
set fill_count 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "CORE_SPACER" } {
    incr fill_count
  }
}
puts "cancel: $fill_count fill and decap cells, $start_fill in the start"
if { $fill_count != $start_fill } {
  cancel_error "the fill count changed from $start_fill to $fill_count"
}
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_1_fill.odb
