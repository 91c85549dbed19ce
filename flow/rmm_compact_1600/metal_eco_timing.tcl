# ----------------------------------------------------------------------------
# metal_eco_timing.tcl : edited layout timed before the ECO route
# ----------------------------------------------------------------------------
source [file dirname [info script]]/config.tcl

foreach name {ECO_DIR ECO_EDITS ECO_CORNER} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "metal_eco_timing: $name is not set"
    }
}
set eco_dir    $::env(ECO_DIR)
set edits_file $::env(ECO_EDITS)
set corner     $::env(ECO_CORNER)
if {$corner ni {slow fast}} {
    error "metal_eco_timing: ECO_CORNER must be slow or fast, not $corner"
}

# Setup at SS, hold at FF
set delay      [dict get {slow max fast min} $corner]
set slack_name [dict get {slow slack_max fast slack_min} $corner]
set check      [dict get {slow setup fast hold} $corner]

# ----------------------------------------------------------------------------
# Edited layout
# ----------------------------------------------------------------------------
# The clock tree is built, so clocks are propagated. Wires of the changed
# nets are gone, so every net takes placement estimates.
set ::clock_tree_built 1
set_thread_count $thread_count
read_libraries $corner
read_def $eco_dir/patched.def
read_sdc $sdc_file
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Nets of the patch
# ----------------------------------------------------------------------------
# New nets are those the edits create; tapped nets are existing nets that
# gain a pin. A spare's tie net only loses pins.
set new_nets {}
set tapped   {}
set handle [open $edits_file]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*(#|$)} $line]} {
        continue
    }
    switch -- [lindex $line 0] {
        new {
            lappend new_nets [lindex $line 1]
        }
        connect {
            set net_name [lindex $line 3]
            if {$net_name ni $new_nets && $net_name ni $tapped} {
                lappend tapped $net_name
            }
        }
        changed {
        }
        default {
            error "metal_eco_timing: unparsed edit: $line"
        }
    }
}
close $handle
if {![llength $new_nets]} {
    error "metal_eco_timing: $edits_file creates no net"
}

# ----------------------------------------------------------------------------
# Slack, slew and load of each net
# ----------------------------------------------------------------------------
# A net's slack is the worst over its pins; an unconstrained pin reads a
# huge value and counts as no path.
set report [open $eco_dir/edit_timing_$corner.rpt w]
puts $report "nets of the patch at [dict get $corner_tags $corner], $check, placement estimates, before routing"
puts $report [format "%-32s %-7s %10s %10s %10s" net kind "slack ps" "slew ps" "load fF"]
set failures {}
set worst    1e30
foreach net_name [concat $new_nets $tapped] {
    set net [get_nets -quiet $net_name]
    if {$net eq ""} {
        error "metal_eco_timing: net $net_name is not in the edited layout"
    }
    set pins [get_pins -quiet -of_objects $net]
    if {![llength $pins]} {
        error "metal_eco_timing: net $net_name has no pin"
    }
    set slack 1e30
    set slew  0.0
    foreach pin $pins {
        set pin_slack [get_property $pin $slack_name]
        if {$pin_slack ne "" && $pin_slack < $slack} {
            set slack $pin_slack
        }
        set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    set load  [get_property $net capacitance]
    set kind  [expr {$net_name in $new_nets ? "new" : "tapped"}]
    set shown [expr {$slack > 1e20 ? "none" : [format "%.1f" $slack]}]
    puts $report [format "%-32s %-7s %10s %10.1f %10.2f" $net_name $kind $shown $slew $load]
    if {$slack < 0} {
        lappend failures "$check slack $shown ps on $net_name"
    }
    set worst [expr {min($worst, $slack)}]
}

# Slew, load and fanout limits of the libraries, over the whole layout
with_output_to_variable limits {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
set checked [concat $new_nets $tapped]
foreach line [split $limits "\n"] {
    if {[regexp {^\s*(\S+)/\S+\s+[-0-9.]+\s+[-0-9.]+\s+(-[0-9.]+)\s*\(VIOLATED\)} $line -> inst slack]} {
        set pin_net [get_nets -quiet -of_objects [get_pins -quiet [lindex $line 0]]]
        if {$pin_net ne "" && [get_full_name $pin_net] in $checked} {
            lappend failures "limit missed at [lindex $line 0] by $slack"
        }
    }
}
puts $report ""
puts $report "library slew, load and fanout limits, violators over the layout"
puts $report [string trim $limits]

# Paths through each new net
foreach net_name $new_nets {
    with_output_to_variable text {
        report_checks -path_delay $delay -through [get_nets $net_name] -fields {slew cap fanout} -digits 1
    }
    puts $report $text
}
close $report

set shown [expr {$worst > 1e20 ? "none" : [format "%.1f" $worst]}]
puts "metal_eco_timing: $corner, [llength $new_nets] new and [llength $tapped] tapped nets, worst $check slack $shown ps,\
      [llength $failures] misses"
foreach failure $failures {
    puts "metal_eco_timing: $failure"
}
if {[llength $failures]} {
    error "metal_eco_timing: the edited layout misses its limits at [dict get $corner_tags $corner]; the stage stops before the route"
}
