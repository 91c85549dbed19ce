# ----------------------------------------------------------------------------
# spare_cells.tcl : spare gate groups on a grid over the rows
# ----------------------------------------------------------------------------
# Sourced after global placement and scan stitching, so the spare flops stay
# out of the chains. Settings come from config.tcl.

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set um2   [expr {double($dbu) * $dbu}]

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------
# The same regions as the density report: the front strip, each lane's two
# pin channels and its share of the centre channel, and the back strip.
set core [$block getCoreArea]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} {
        continue
    }
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    regexp $macro_lane_regexp [$inst getName] -> lane
    regexp $macro_bank_regexp [$inst getName] -> bank
    set macro_box($lane,$bank) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set macro_west [$core xMax]
set macro_east [$core xMin]
foreach box $macro_boxes {
    set macro_west [expr {min($macro_west, [lindex $box 0])}]
    set macro_east [expr {max($macro_east, [lindex $box 2])}]
}

set regions {}
dict set regions front [list [$core xMin] [$core yMin] $macro_west [$core yMax]]
set lane_count [expr {[llength $macro_boxes] / $banks_per_lane}]
for {set lane 0} {$lane < $lane_count} {incr lane} {
    lassign $macro_box($lane,0) x0 y0 x1 y1
    lassign $macro_box($lane,1) u0 v0 u1 v1
    lassign $macro_box($lane,2) p0 q0 p1 q1
    lassign $macro_box($lane,3) r0 s0 r1 s1
    dict set regions lane${lane}_bottom [list $x1 [$core yMin] $u0 $y1]
    dict set regions lane${lane}_centre [list $x0 $y1 $u1 $q0]
    dict set regions lane${lane}_top    [list $p1 $q0 $r0 [$core yMax]]
}
dict set regions back [list $macro_east [$core yMin] [$core xMax] [$core yMax]]

# Each side of a region that meets a macro's halo moves in past it, which
# leaves the rows that cells can use.
set halo [expr {round($macro_halo * $dbu)}]
proc rows_net_of_halos {box} {
    global macro_boxes halo
    lassign $box x0 y0 x1 y1
    foreach macro $macro_boxes {
        lassign $macro m0 n0 m1 n1
        set e0 [expr {$m0 - $halo}]
        set f0 [expr {$n0 - $halo}]
        set e1 [expr {$m1 + $halo}]
        set f1 [expr {$n1 + $halo}]
        set width  [expr {min($x1, $e1) - max($x0, $e0)}]
        set height [expr {min($y1, $f1) - max($y0, $f0)}]
        if {$width <= 0 || $height <= 0} {
            continue
        }
        if {$width < $height} {
            if {$e0 <= $x0} { set x0 [expr {max($x0, $e1)}] } else { set x1 [expr {min($x1, $e0)}] }
        } else {
            if {$f0 <= $y0} { set y0 [expr {max($y0, $f1)}] } else { set y1 [expr {min($y1, $f0)}] }
        }
    }
    list $x0 $y0 $x1 $y1
}

# ----------------------------------------------------------------------------
# Density after global placement
# ----------------------------------------------------------------------------
set usable {}
dict for {name box} $regions {
    lassign [rows_net_of_halos $box] x0 y0 x1 y1
    if {$x1 - $x0 < $dbu || $y1 - $y0 < $dbu} {
        continue
    }
    dict set usable $name [list $x0 $y0 $x1 $y1]
    set cell_area($name) 0.0
}

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $macro_master || [$inst getPlacementStatus] in {NONE UNPLACED}} {
        continue
    }
    lassign [$inst getLocation] x y
    set cx [expr {$x + [$master getWidth] / 2}]
    set cy [expr {$y + [$master getHeight] / 2}]
    dict for {name box} $usable {
        lassign $box x0 y0 x1 y1
        if {$cx >= $x0 && $cx < $x1 && $cy >= $y0 && $cy < $y1} {
            set cell_area($name) [expr {$cell_area($name) + [$master getWidth] * [$master getHeight] / $um2}]
            break
        }
    }
}

# ----------------------------------------------------------------------------
# Group sites
# ----------------------------------------------------------------------------
# Each region gets one group for each pitch square of its rows, in columns
# and rows that follow its shape. A region whose density already stands at
# the tight mark gets the wider pitch, so it keeps fewer groups.
set sites {}
set site_report {}
dict for {name box} $usable {
    lassign $box x0 y0 x1 y1
    set area [expr {($x1 - $x0) * double($y1 - $y0) / $um2}]
    set density [expr {$cell_area($name) / $area}]
    set pitch [expr {$density >= $spare_tight_density ? $spare_pitch_tight : $spare_pitch}]
    set count   [expr {max(1, round($area / ($pitch * $pitch)))}]
    set side    [expr {sqrt($area / $count) * $dbu}]
    set columns [expr {max(1, round(($x1 - $x0) / $side))}]
    set rows    [expr {max(1, round(double($count) / $columns))}]
    for {set column 0} {$column < $columns} {incr column} {
        for {set row 0} {$row < $rows} {incr row} {
            set x [expr {$x0 + round(($column + 0.5) * ($x1 - $x0) / $columns)}]
            set y [expr {$y0 + round(($row + 0.5) * ($y1 - $y0) / $rows)}]
            lappend sites [list $name $x $y]
        }
    }
    lappend site_report [format "%-14s %8.1f %7.1f%% %6.1f %6d" $name $area [expr {100 * $density}] $pitch [expr {$columns * $rows}]]
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------
# Each group stands in two rows from its site. Inputs are tied to the
# group's own tie-low cell, outputs stay open, the tie-high cell's too. The flop is clocked from the
# nearest leaf of the core clock now, so the tree builds its branch.
proc master_of {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "spare cell master $name not found"
    }
    return $master
}

proc row_at {y} {
    global block
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$y >= [$box yMin] && $y < [$box yMax]} {
            return $row
        }
    }
    error "no row at y = $y"
}

# Ungated leaf nets of the core clock, with their sinks' places
set clock_net_of {}
proc ungated_clock_net {net} {
    global spare_clock_port clock_net_of
    if {[dict exists $clock_net_of [$net getName]]} {
        return [dict get $clock_net_of [$net getName]]
    }
    set start $net
    set result 0
    while {1} {
        if {[llength [$net getBTerms]]} {
            set result [expr {[[lindex [$net getBTerms] 0] getName] eq $spare_clock_port}]
            break
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
            break
        }
        set net [[[$driver getInst] findITerm A] getNet]
        if {$net eq "NULL"} {
            break
        }
    }
    dict set clock_net_of [$start getName] $result
    return $result
}

set clock_sinks {}
foreach inst [$block getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net ne "NULL" && [ungated_clock_net $net]} {
        lassign [$inst getLocation] x y
        lappend clock_sinks [list $x $y $net]
    }
}
if {![llength $clock_sinks]} {
    error "no flop on an ungated $spare_clock_port net"
}

proc nearest_clock_net {x y} {
    global clock_sinks
    set best 1e18
    foreach sink $clock_sinks {
        lassign $sink sx sy net
        set distance [expr {double($sx - $x) * ($sx - $x) + double($sy - $y) * ($sy - $y)}]
        if {$distance < $best} {
            set best $distance
            set found $net
        }
    }
    return $found
}

set spare_count 0
set spare_area  0.0
set group 0
foreach site $sites {
    lassign $site region x y
    set row  [row_at $y]
    set site_width [[$row getSite] getWidth]
    set row_y [[$row getBBox] yMin]
    set low  [odb::dbNet_create $block spare_${group}_low]
    set clock_net [nearest_clock_net $x $y]

    foreach line $spare_rows offset {0 1} {
        set line_row [row_at [expr {$row_y + $offset * [[$row getBBox] dy]}]]
        set width 0
        foreach entry $line {
            set width [expr {$width + [[master_of [lindex $entry 1]] getWidth]}]
        }
        set cx [expr {([[$line_row getBBox] xMin]) + (($x - $width / 2 - [[$line_row getBBox] xMin]) / $site_width) * $site_width}]
        set cy [[$line_row getBBox] yMin]
        foreach entry $line {
            lassign $entry kind master_name
            set master [master_of $master_name]
            set inst [odb::dbInst_create $block $master spare_${group}_$kind]
            $inst setOrient [$line_row getOrient]
            $inst setLocation $cx $cy
            $inst setPlacementStatus PLACED
            set cx [expr {$cx + [$master getWidth]}]
            incr spare_count
            set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / $um2}]

            foreach iterm [$inst getITerms] {
                set pin [[$iterm getMTerm] getName]
                if {[$iterm isInputSignal]} {
                    if {$pin eq "CLK"} {
                        $iterm connect $clock_net
                    } else {
                        $iterm connect $low
                    }
                } elseif {$pin eq "L"} {
                    $iterm connect $low
                }
            }
        }
    }
    incr group
}

global_connect

# ----------------------------------------------------------------------------
# Fixed against repair
# ----------------------------------------------------------------------------
# Gates and tie nets keep their sizes and pins. The flops stay free, since
# the tree builder stops at a flop it may not touch.
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![string match *_flop [$inst getName]]} {
        set_dont_touch [get_cells [$inst getName]]
    }
}
foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} {
        set_dont_touch [get_nets [$net getName]]
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set spare_report [open $reports_dir/spare_sites.rpt w]
puts $spare_report "spare groups by region after global placement"
puts $spare_report [format "%-14s %8s %8s %6s %6s" region "rows um2" density pitch groups]
foreach line $site_report {
    puts $spare_report $line
}
puts $spare_report [format "groups %d, cells %d, area %.1f um2" $group $spare_count $spare_area]
close $spare_report
puts [format "%-24s %10d" "spare groups" $group]
puts [format "%-24s %10d" "spare cells" $spare_count]
puts [format "%-24s %10.1f" "spare area um2" $spare_area]
