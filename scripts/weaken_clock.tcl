# Bad clock tree for the report's own test

# Shrink one leaf driver to the smallest buffer
read_db $::env(CLOCK_SOURCE)
set block [ord::get_db_block]
set driver [$block findInst clock_leaf_driver_1]
set small [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL]
if {$driver eq "NULL" || $small eq "NULL"} {
  utl::error CHK 91 "no clock_leaf_driver_1 or no BUFx2_ASAP7_75t_SL in $::env(CLOCK_SOURCE)"
}
puts "clock_leaf_driver_1 was [[$driver getMaster] getName]"
$driver swapMaster $small
puts "clock_leaf_driver_1 is now [[$driver getMaster] getName]"
write_db $::env(CLOCK_TARGET)
