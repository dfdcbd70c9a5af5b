# Bad outline for the check's own test

# Lower the core by one row, so that it no longer matches the frozen outline
read_db $::env(CHECK_SOURCE)
set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set lower [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMax] - $row_height}]]
$block setCoreArea $lower
puts "core top moved from [$core yMax] to [[$block getCoreArea] yMax]"
write_db $::env(CHECK_TARGET)
