# ----------------------------------------------------------------------------
# metal_eco_edit.tcl : spare connections on the routed base
# ----------------------------------------------------------------------------
source [file dirname [info script]]/config.tcl

set base_db    $::env(ECO_BASE_DB)
set edits_file $::env(ECO_EDITS)
set eco_dir    $::env(ECO_DIR)

set results_dir [file dirname $base_db]
load_stage [file tail $base_db]

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------
# A spare input leaves its tie net for the functional net; a moved load pin
# leaves its old net. Each changed net loses its wiring and is routed whole.
set changed  {}
set new_nets {}
set handle [open $edits_file]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*(#|$)} $line]} {
        continue
    }
    switch -- [lindex $line 0] {
        new {
            odb::dbNet_create $block [lindex $line 1]
            lappend new_nets [lindex $line 1]
        }
        connect {
            lassign $line - inst_name pin_name net_name
            set inst [$block findInst $inst_name]
            set net  [$block findNet $net_name]
            if {$inst eq "NULL" || $net eq "NULL"} {
                error "edit names no instance or net: $line"
            }
            set iterm [$inst findITerm $pin_name]
            if {$iterm eq "NULL"} {
                error "edit names no pin: $line"
            }
            # Spares and their tie nets are dont_touch, and stay so after
            set touched [list $inst $net]
            if {[$iterm getNet] ne "NULL"} {
                lappend touched [$iterm getNet]
            }
            set held {}
            foreach object $touched {
                if {[$object isDoNotTouch]} {
                    $object setDoNotTouch 0
                    lappend held $object
                }
            }
            if {[$iterm getNet] ne "NULL"} {
                $iterm disconnect
            }
            $iterm connect $net
            foreach object $held {
                $object setDoNotTouch 1
            }
        }
        changed {
            lappend changed [lindex $line 1]
        }
        default {
            error "unparsed edit: $line"
        }
    }
}
close $handle

foreach name $changed {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "changed net $name is not in the design"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# ----------------------------------------------------------------------------
# Timing with the spares on placement estimates
# ----------------------------------------------------------------------------
# Each new net's worst path at SS before any wire is drawn
estimate_parasitics -placement
set report [open $eco_dir/timing_estimate.rpt w]
puts $report "paths through the new nets at SS on placement estimates, before routing"
foreach name $new_nets {
    with_output_to_variable text {
        report_checks -path_delay max -through [get_nets $name] -fields {slew cap fanout} -digits 1
    }
    puts $report $text
}
close $report
set handle [open $eco_dir/changed_nets.txt w]
puts $handle [join $changed "\n"]
close $handle
puts [format "%-24s %10d" "nets changed" [llength $changed]]

write_def $eco_dir/patched.def
write_db  $eco_dir/patched.odb
