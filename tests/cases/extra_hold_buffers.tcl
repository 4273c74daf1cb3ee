# Partition with too many hold buffers

# Add unplaced buffers named as hold repair names them until they exceed 10% of
# the standard-cell area, and write the result where the check can read it
read_db $::env(CASE_SOURCE_DB)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_buf_2]
set added 8000
for {set i 0} {$i < $added} {incr i} {
  odb::dbInst_create $block $master "hold[expr {900000 + $i}]"
}
puts "Case extra_hold_buffers: $added buffers added, writing $::env(CASE_DB)"
write_db $::env(CASE_DB)
