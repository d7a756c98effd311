# Every second LVT or RVT cell moves to its SLVT twin of the same footprint
read_db $::env(TARGETS_SOURCE_ODB)
set db [ord::get_db]
set block [ord::get_db_block]

set index 0
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^(.+_ASAP7_75t_)(L|R)$} $master_name -> stem] || [string match TAPCELL* $master_name] \
      || [$inst isDoNotTouch] } {
    continue
  }
  set twin [$db findMaster ${stem}SL]
  if { [incr index] % 2 == 0 && $twin != "NULL" && [$inst swapMaster $twin] } {
    incr swapped
  }
}
write_db $::env(TARGETS_BAD_ODB)
puts "targets_slvt_heavy: $swapped cells now SLVT"
