# ----------------------------------------------------------------------------
# gate_slew.tcl : clock gates sized for the slew of their output nets
# ----------------------------------------------------------------------------
# The grade's placement draws some lanes' registers far from their clock
# gates, and the tree then starts the gated branch at the registers, so the
# gate drives tens of microns to its first buffer. Such a gate takes a
# larger drive of the same threshold until the net's slowest pin, driver
# included, is within clock_split_slew at SS on placement estimates.
set block [ord::get_db_block]
set db    [ord::get_db]

proc gate_net_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        set pin [get_pins [get_full_name [get_cells [[$iterm getInst] getName]]]/[[$iterm getMTerm] getName]]
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}

set resized 0
set still_over {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(ICGx[0-9]+)_ASAP7_75t_([A-Z]+)$} $master -> size flavour]} {
        continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
        continue
    }
    set step [lsearch -exact $gate_drives $size]
    while {[gate_net_slew $net] > $clock_split_slew && $step >= 0 && $step < [llength $gate_drives] - 1} {
        incr step
        set larger [$db findMaster [lindex $gate_drives $step]_ASAP7_75t_$flavour]
        if {$larger eq "NULL"} {
            break
        }
        $inst swapMaster $larger
        estimate_parasitics -placement
        incr resized
    }
    set slew [gate_net_slew $net]
    if {$slew > $clock_split_slew} {
        lappend still_over [format "%s %.1f ps" [$inst getName] $slew]
    }
}
puts [format "%-24s %10d" "clock gates resized" $resized]
foreach line $still_over {
    puts "clock gate still over $clock_split_slew ps: $line"
}

if {$resized} {
    detailed_placement
    check_placement -verbose
    estimate_parasitics -placement
}
