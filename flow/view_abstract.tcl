# ----------------------------------------------------------------------------
# view_abstract.tcl : LEF abstract and netlists of the final layout
# ----------------------------------------------------------------------------
source [file dirname [info script]]/config.tcl

load_stage 6_final.odb
file mkdir $views_dir
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
# Fill cells have no function and stay out of both netlists.
set fillers {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master isFiller]} {
            lappend fillers [$master getName]
        }
    }
}
write_verilog -remove_cells $fillers $views_dir/rmm.v
write_verilog -include_pwr_gnd -remove_cells $fillers $views_dir/rmm_power.v

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
# The tool's abstract gives the pins. Its obstructions cover every layer in
# use over the whole die, the pins and the M9 supply pins included, so they
# are written anew: M1 to M7 closed but for a pocket of one spacing around
# each signal pin, and the M8 straps as they are. M9 holds only the supply
# pins, where the SoC grid lands.
set abstract $views_dir/rmm.lef
write_abstract_lef -bloat_occupied_layers $abstract.full

set die [$block getDieArea]
set obstructions {}
foreach layer_name {M1 M2 M3 M4 M5 M6 M7} {
    set layer   [$tech findLayer $layer_name]
    set spacing [$layer getSpacing]
    set free    [odb::newSetFromRect [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne $layer_name} {
                    continue
                }
                set pocket [odb::newSetFromRect [expr {[$box xMin] - $spacing}] [expr {[$box yMin] - $spacing}] \
                                [expr {[$box xMax] + $spacing}] [expr {[$box yMax] + $spacing}]]
                set free [odb::subtractSet $free $pocket]
            }
        }
    }
    lappend obstructions $layer_name [odb::getRectangles $free]
}

set straps {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M8"} {
                lappend straps $box
            }
        }
    }
}
if {![llength $straps]} {
    error "no M8 strap found for the abstract"
}
lappend obstructions M8 $straps

set lines {"  OBS"}
foreach {layer_name rects} $obstructions {
    lappend lines "    LAYER $layer_name ;"
    foreach rect $rects {
        lappend lines [format "      RECT %.3f %.3f %.3f %.3f ;" {*}[lmap value \
            [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] {expr {double($value) / $dbu}}]]
    }
}
lappend lines "  END"

# The tool's obstruction section is the last one in the macro.
set input [open $abstract.full]
set text  [read $input]
close $input
set start [string first "\n  OBS\n" $text]
set end   [string first "\nEND rmm\n" $text]
if {$start < 0 || $end < $start} {
    error "no obstruction section in $abstract.full"
}
set output [open $abstract w]
puts -nonewline $output [string range $text 0 $start]
puts $output [join $lines \n]
puts -nonewline $output [string range $text $end+1 end]
close $output
file delete $abstract.full
