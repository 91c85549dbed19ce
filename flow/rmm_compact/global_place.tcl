# ----------------------------------------------------------------------------
# global_place.tcl : timing-driven global placement (compact outline)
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
# Pins of the release, scaled with their edges
# ----------------------------------------------------------------------------
# Each signal pin keeps its side, layer and shape. Its centre moves along
# its edge in proportion to the edge's length and snaps to the nearest
# track of its layer. Pins on one side keep their order and at least the
# spacing of two tracks.
proc read_released_pins {def_file} {
    set text [read [set handle [open $def_file]]]
    close $handle
    if {![regexp {\nPINS (\d+) ;\n(.*?)\nEND PINS} $text -> count section]} {
        error "$def_file has no PINS section"
    }
    set pins {}
    foreach entry [lrange [split [regsub -all {\n\s*- } "\n$section" "\x01"] "\x01"] 1 end] {
        set entry [string trim [regsub -all {\s+} $entry " "]]
        if {[string match {*+ SPECIAL*} $entry]} {
            continue
        }
        if {![regexp {^(\S+) .*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) \+ (FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) N ;} \
                $entry -> name layer x0 y0 x1 y1 status x y]} {
            error "pin entry of $def_file not read: $entry"
        }
        lappend pins [list [string map {"\\" ""} $name] $layer $x0 $y0 $x1 $y1 $x $y]
    }
    return $pins
}

proc track_grid {layer_name direction} {
    set block [ord::get_db_block]
    set grid  [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer_name]]
    if {$grid eq "NULL"} {
        error "no tracks on $layer_name"
    }
    if {$direction eq "x"} {
        lassign [$grid getGridPatternX 0] origin count step
    } else {
        lassign [$grid getGridPatternY 0] origin count step
    }
    list $origin $step
}

proc restore_scaled_ports {def_file released_die pin_layer_side} {
    set block [ord::get_db_block]
    set tech  [[ord::get_db] getTech]
    set dbu   [$block getDefUnits]
    set die_x1 [[$block getDieArea] xMax]
    set die_y1 [[$block getDieArea] yMax]
    lassign $released_die old_width old_height
    set old_x1 [expr {round($old_width * $dbu)}]
    set old_y1 [expr {round($old_height * $dbu)}]

    # Side of each released pin from its shape
    set sides {west {} east {} south {}}
    foreach pin [read_released_pins $def_file] {
        lassign $pin name layer x0 y0 x1 y1 x y
        if {$x + $x0 <= 0} {
            dict lappend sides west $pin
        } elseif {$x + $x1 >= $old_x1} {
            dict lappend sides east $pin
        } elseif {$y + $y0 <= 0} {
            dict lappend sides south $pin
        } else {
            error "pin $name of $def_file is on no west, east or south edge"
        }
    }

    set restored 0
    dict for {side pins} $sides {
        set layer [dict get $pin_layer_side $side]
        if {$side eq "south"} {
            lassign [track_grid $layer x] origin step
            set scale [expr {double($die_x1) / $old_x1}]
            set axis 6
        } else {
            lassign [track_grid $layer y] origin step
            set scale [expr {double($die_y1) / $old_y1}]
            set axis 7
        }
        set previous -1e12
        foreach pin [lsort -integer -index $axis $pins] {
            lassign $pin name pin_layer x0 y0 x1 y1 x y
            if {$pin_layer ne $layer} {
                error "pin $name is on $pin_layer in $def_file, where its side takes $layer"
            }
            set old_centre [lindex $pin $axis]
            set centre [expr {$origin + round(($old_centre * $scale - $origin) / double($step)) * $step}]
            set centre [expr {max($centre, $previous + 2 * $step)}]
            set previous $centre
            switch $side {
                west  { set x [expr {-$x0}]; set y $centre }
                east  { set x [expr {$die_x1 - $x1}]; set y $centre }
                south { set x $centre; set y [expr {-$y0}] }
            }
            set bterm [$block findBTerm $name]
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
        set limit [expr {$side eq "south" ? $die_x1 : $die_y1}]
        if {$previous > $limit} {
            error "the last $side pin falls beyond the die"
        }
    }
    puts [format "%-24s %10d" "pins restored" $restored]
    return $restored
}

restore_scaled_ports $released_pins_def $released_die $pin_layer_side

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
global_placement -timing_driven -routability_driven -density $place_density

save_stage 3_1_global
