# ----------------------------------------------------------------------------
# global_place.tcl : timing-driven global placement (grade)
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
# Pins of the release
# ----------------------------------------------------------------------------
# The grade drops into the place of release 1.0, so every signal pin takes
# the layer, shape and place that it has in the release's layout. The
# release places them after its first placement and its scan stitching.
proc restore_ports {def_file} {
    set block [ord::get_db_block]
    set tech  [[ord::get_db] getTech]
    set text  [read [set handle [open $def_file]]]
    close $handle
    if {![regexp {\nPINS (\d+) ;\n(.*?)\nEND PINS} $text -> count section]} {
        error "$def_file has no PINS section"
    }
    set restored 0
    foreach entry [lrange [split [regsub -all {\n\s*- } "\n$section" "\x01"] "\x01"] 1 end] {
        set entry [string trim [regsub -all {\s+} $entry " "]]
        set name [lindex $entry 0]
        if {[string match {*+ SPECIAL*} $entry]} {
            continue
        }
        if {![regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) \+ (FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) N ;} \
                $entry -> layer x0 y0 x1 y1 status x y]} {
            error "pin entry of $def_file not read: $entry"
        }
        set bterm [$block findBTerm [string map {"\\" ""} $name]]
        if {$bterm eq "NULL"} {
            error "port $name of $def_file is not in the design"
        }
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
        $bpin setPlacementStatus FIRM
        incr restored
    }
    puts [format "%-24s %10d" "pins restored" $restored]
    return $restored
}

global_placement -skip_io -density $place_density
restore_ports $released_pins_def

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
global_placement -timing_driven -routability_driven -density $place_density

save_stage 3_1_global
