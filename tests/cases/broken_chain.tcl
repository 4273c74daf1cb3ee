# Broken scan chain

# Open the scan input of one register in the middle of chain 0
read_db $::env(CASE_SOURCE_DB)
set block [ord::get_db_block]
set target [$block findInst $::env(CASE_REGISTER)]
[$target findITerm SCD] disconnect
write_db $::env(CASE_DB)
puts "Case: scan input of $::env(CASE_REGISTER) opened"
