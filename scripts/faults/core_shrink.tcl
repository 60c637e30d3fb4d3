set source_db $::env(FAULT_SOURCE)
set fault_db $::env(FAULT_DB)
read_db $source_db
set block [ord::get_db_block]

# keep the west 60% of the core, so the same cells stand on less area
set core [$block getCoreArea]
set east [expr {[$core xMin] + 6 * [$core dx] / 10}]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] $east [$core yMax]]
puts "fault: core cut to [ord::dbu_to_microns [expr {$east - [$core xMin]}]] um wide"

write_db $fault_db
