# Five thousand unconnected buffers join the cells, which lifts the count above its band
read_db $::env(TARGETS_SOURCE_ODB)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

for { set index 0 } { $index < 5000 } { incr index } {
  odb::dbInst_create $block $master extra_cell_$index
}
write_db $::env(TARGETS_BAD_ODB)
puts "targets_cells_heavy: 5000 buffers added"
