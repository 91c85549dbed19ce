# ----------------------------------------------------------------------------
# scan_stitch.tcl : scan chains stitched by placed location (grade)
# ----------------------------------------------------------------------------
source [file dirname [info script]]/config.tcl

load_stage 3_1_global.odb

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Clock of each flop
# ----------------------------------------------------------------------------
# A flop's clock is found by walking up its clock net through buffers,
# inverters and clock gates to a port.
proc clock_port {net} {
    global clock_port_of
    set start $net
    set path  {}
    while {1} {
        if {[info exists clock_port_of($net)]} {
            set port $clock_port_of($net)
            break
        }
        lappend path $net
        if {[llength [$net getBTerms]]} {
            set port [[lindex [$net getBTerms] 0] getName]
            break
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            set port ""
            break
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set input CLK
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set input A
        } else {
            set port ""
            break
        }
        set net [[$inst findITerm $input] getNet]
        if {$net eq "NULL"} {
            set port ""
            break
        }
    }
    foreach visited $path {
        set clock_port_of($visited) $port
    }
    return $port
}

set flops(clk)      {}
set flops(axil_clk) {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set port [clock_port [[$inst findITerm CLK] getNet]]
    if {![info exists flops($port)]} {
        error "scan flop [$inst getName] is clocked from '$port', not from clk or axil_clk"
    }
    lappend flops($port) $inst
}

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------
# Flops are sorted along vertical stripes, up one stripe and down the next,
# so that consecutive flops of a chain stand close together.
proc serpentine {insts} {
    global scan_stripe dbu
    set stripe_dbu [expr {round($scan_stripe * $dbu)}]
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set stripe [expr {$x / $stripe_dbu}]
        set along  [expr {$stripe % 2 ? -$y : $y}]
        lappend keyed [list $stripe $along $x $inst]
    }
    set sorted [lsort -integer -index 1 $keyed]
    set sorted [lsort -integer -index 0 $sorted]
    return [lmap item $sorted {lindex $item 3}]
}

set clock_order [serpentine $flops(clk)]
set clock_total [llength $clock_order]
set clock_chains [expr {$scan_chain_count - 1}]
set chains($scan_axil_chain) [serpentine $flops(axil_clk)]
set first 0
for {set chain 0} {$chain < $clock_chains} {incr chain} {
    set count [expr {$clock_total / $clock_chains + ($chain < $clock_total % $clock_chains ? 1 : 0)}]
    set chains($chain) [lrange $clock_order $first [expr {$first + $count - 1}]]
    incr first $count
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net   [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan_out]
        $iterm connect $net
    }
    return $net
}

# The constant that drove a scan output in the netlist, a tie cell and
# buffers, is removed once nothing else reads it.
proc remove_unloaded {net} {
    if {[llength [$net getBTerms]]} {
        return
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            return
        }
        set inst [$iterm getInst]
        foreach other [$inst getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL" && [$other getNet] ne $net} {
                return
            }
        }
        lappend drivers $inst
    }
    set inputs {}
    foreach inst $drivers {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    foreach input [lsort -unique $inputs] {
        remove_unloaded $input
    }
}

set tie_net [$block findNet scan_input_tie_low]
set report  [open $reports_dir/scan_chains.rpt w]
puts $report [format "%-6s %-9s %7s %12s" chain clock flops "length (um)"]

for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set members $chains($chain)
    if {![llength $members]} {
        error "scan chain $chain is empty"
    }
    set previous [port_net scan_in\[$chain\]]
    set length   0.0
    set last_xy  {}
    foreach inst $members {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [output_net $inst]
        set xy [$inst getLocation]
        if {[llength $last_xy]} {
            set length [expr {$length + (abs([lindex $xy 0] - [lindex $last_xy 0]) + abs([lindex $xy 1] - [lindex $last_xy 1])) / double($dbu)}]
        }
        set last_xy $xy
    }

    # The scan output leaves its constant driver for the chain's last flop.
    set out_port [$block findBTerm scan_out\[$chain\]]
    set old_net  [$out_port getNet]
    $out_port disconnect
    $out_port connect $previous
    if {$old_net ne "NULL"} {
        remove_unloaded $old_net
    }

    set clock [expr {$chain == $scan_axil_chain ? "axil_clk" : "clk"}]
    puts $report [format "%-6d %-9s %7d %12.1f" $chain $clock [llength $members] $length]
}
close $report

# The shared tie must now be without loads.
foreach iterm [$tie_net getITerms] {
    if {[$iterm isInputSignal]} {
        error "[[$iterm getInst] getName] still has its scan input tied"
    }
}
odb::dbInst_destroy [$block findInst scan_input_tie]
odb::dbNet_destroy $tie_net

# ----------------------------------------------------------------------------
# Scan pins
# ----------------------------------------------------------------------------
# The scan pins keep the places of the release's, like every other pin.

save_stage 3_2_stitch
