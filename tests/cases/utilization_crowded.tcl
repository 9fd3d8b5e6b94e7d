# ==========================================================================
# utilization_crowded.tcl : layout with a tenth of the core added
# ==========================================================================

# Buffers covering a tenth of the core are added at its origin, as if
# repair had grown the design by that much.
set block  [ord::get_db_block]
set core   [$block getCoreArea]
set master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set added_area 0.0
set goal [expr {0.10 * double([$core dx]) * [$core dy]}]
set count 0
while {$added_area < $goal} {
    set inst [odb::dbInst_create $block $master crowding_$count]
    $inst setLocation [$core xMin] [$core yMin]
    $inst setPlacementStatus PLACED
    set added_area [expr {$added_area + double([$master getWidth]) * [$master getHeight]}]
    incr count
}
puts "utilization fault: $count [$master getName] added"
