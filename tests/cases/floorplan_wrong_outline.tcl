# ----------------------------------------------------------------------------
# floorplan_wrong_outline.tcl : placed layout with the die one row taller
# ----------------------------------------------------------------------------
source [file dirname [info script]]/../../flow/config.tcl

read_libraries
read_db $::env(SOURCE_DIR)/3_place.odb

set block [ord::get_db_block]
set die   [$block getDieArea]
$block setDieArea [odb::Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + 270}]]

file mkdir $results_dir
write_db $results_dir/3_place.odb
