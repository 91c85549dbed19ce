# ----------------------------------------------------------------------------
# floorplan_chained_spare.tcl : placed layout with a spare flop in a chain
# ----------------------------------------------------------------------------
source [file dirname [info script]]/../../flow/config.tcl

read_libraries
read_db $::env(SOURCE_DIR)/3_place.odb

# The first flop of chain 0 moves behind the first spare flop, whose scan
# input takes the chain's input.
set block [ord::get_db_block]
set spare [$block findInst spare_0_flop]
set chain_input [[$block findBTerm scan_in\[0\]] getNet]
foreach iterm [$chain_input getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
        set first $iterm
    }
}
set spare_output [odb::dbNet_create $block spare_0_chained]
[$block findNet spare_0_low] setDoNotTouch 0
$first disconnect
$first connect $spare_output
[$spare findITerm QN] connect $spare_output
[$spare findITerm SI] disconnect
[$spare findITerm SI] connect $chain_input

file mkdir $results_dir
write_db $results_dir/3_place.odb
