# ----------------------------------------------------------------------------
# global_place.tcl : timing-driven global placement
# ----------------------------------------------------------------------------
source [file dirname [info script]]/config.tcl

load_stage 2_3_power.odb

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Stall register
# ----------------------------------------------------------------------------
# The stall register sits at the centre of the floor, so that its inputs from
# the ingress and the reduction unit and its fanout to the lanes each cross
# about half the die.
set stall_insts [register_cells $stall_register]
set centre_x [expr {([[$block getCoreArea] xMin] + [[$block getCoreArea] xMax]) / 2}]
set centre_y [expr {([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {$centre_y >= [$box yMin] && $centre_y < [$box yMax] && $centre_x >= [$box xMin] && $centre_x < [$box xMax]} {
        set site_width [[$row getSite] getWidth]
        set x [expr {[$box xMin] + (($centre_x - [$box xMin]) / $site_width) * $site_width}]
        foreach cell $stall_insts {
            set inst [$block findInst [get_full_name $cell]]
            $inst setOrient [$row getOrient]
            $inst setLocation $x [$box yMin]
            $inst setPlacementStatus FIRM
            set x [expr {$x + [[$inst getMaster] getWidth]}]
        }
        break
    }
}

# ----------------------------------------------------------------------------
# Pins from a first placement
# ----------------------------------------------------------------------------
global_placement -skip_io -density $place_density
place_ports

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
global_placement -timing_driven -routability_driven -density $place_density

save_stage 3_1_global
