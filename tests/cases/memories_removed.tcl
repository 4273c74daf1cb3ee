# Partition without its memories

# Remove every macro from the routed partition, which leaves it far below its
# utilization band, and write the result where the check can read it
read_db $::env(CASE_SOURCE_DB)
set block [ord::get_db_block]
set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "Case memories_removed: $removed macros removed, writing $::env(CASE_DB)"
write_db $::env(CASE_DB)
