# ----------------------------------------------------------------------------
# clock_report.tcl : insertion delay, skew and slew of the clock trees
# ----------------------------------------------------------------------------
# A sink is a clock pin of a register or an SRAM, reached through the tree
# and the clock gates. Its latency is the rising edge's arrival midway
# between early and late, as the port budgets count it. Each corner is read
# in a session of its own, as sign-off reads it.
source [file dirname [info script]]/../flow/config.tcl

set stage  [env_default CLOCK_STAGE  4_cts]
set corner [env_default CLOCK_CORNER slow]
set spef   [env_default CLOCK_SPEF   ""]
set insertion_limit 380.0
set skew_limit      60.0
set slew_limit      60.0

set ::clock_tree_built 1
load_stage $stage.odb $corner
set_propagated_clock [all_clocks]
if {$spef ne ""} {
    read_spef $spef
} else {
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
}

set block [ord::get_db_block]
set sinks {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] || [string match DFF* $master]} {
        set pin_name CLK
        set kind register
    } elseif {$master eq $macro_master} {
        set pin_name clk
        set kind sram
    } else {
        continue
    }
    set pin [get_pins [get_full_name [get_cells [$inst getName]]]/$pin_name]
    set clocks [get_property $pin clocks]
    if {![llength $clocks]} {
        error "clock pin [get_full_name $pin] is reached by no clock"
    }
    set late  [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    lappend sinks [list [get_name [lindex $clocks 0]] $kind [expr {($late + $early) / 2}] $late $early [get_full_name $pin]]
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
proc summary {label members} {
    set latencies [lmap sink $members {lindex $sink 2}]
    set lates     [lmap sink $members {lindex $sink 3}]
    set low  [tcl::mathfunc::min {*}$latencies]
    set high [tcl::mathfunc::max {*}$latencies]
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    return [format "%-22s %6d %8.1f %8.1f %8.1f %8.1f %8.1f" $label [llength $members] $low $mean $high \
        [expr {$high - $low}] [tcl::mathfunc::max {*}$lates]]
}

set lines {}
lappend lines "clock tree of $stage at the $corner corner, latency in ps midway between early and late"
lappend lines [format "%-22s %6s %8s %8s %8s %8s %8s" group sinks min mean max skew "max late"]
foreach clock {clk axil_clk} {
    foreach kind {register sram} {
        set members [lsearch -all -inline -index 1 [lsearch -all -inline -index 0 $sinks $clock] $kind]
        if {[llength $members]} {
            lappend lines [summary "$clock $kind" $members]
        }
    }
    set members [lsearch -all -inline -index 0 $sinks $clock]
    lappend lines [summary "$clock all" $members]
}
lappend lines [summary "both clocks" $sinks]

set latencies [lmap sink $sinks {lindex $sink 2}]
set insertion [tcl::mathfunc::max {*}$latencies]
set skew      [expr {$insertion - [tcl::mathfunc::min {*}$latencies]}]
lappend lines ""
lappend lines [format "insertion delay %6.1f ps, limit %.0f: %s" $insertion $insertion_limit [expr {$insertion <= $insertion_limit ? "met" : "missed"}]]
lappend lines [format "skew            %6.1f ps, limit %.0f: %s" $skew $skew_limit [expr {$skew <= $skew_limit ? "met" : "missed"}]]

# The neighbouring DSP cluster balances its own tree to the mean arrival of
# clk at this block's sinks, from which the port budgets also count.
set clk_latencies [lmap sink [lsearch -all -inline -index 0 $sinks clk] {lindex $sink 2}]
set balance [expr {[tcl::mathop::+ {*}$clk_latencies] / [llength $clk_latencies]}]
lappend lines [format "balance target  %6.1f ps, the mean clk insertion delay at %d sinks, to which the DSP cluster balances" \
    $balance [llength $clk_latencies]]

# Earliest and latest sinks name the branches to mend
set ordered [lsort -real -index 2 $sinks]
lappend lines ""
lappend lines "earliest sinks"
foreach sink [lrange $ordered 0 4] {
    lappend lines [format "  %8.1f  %s" [lindex $sink 2] [lindex $sink 5]]
}
lappend lines "latest sinks"
foreach sink [lrange $ordered end-4 end] {
    lappend lines [format "  %8.1f  %s" [lindex $sink 2] [lindex $sink 5]]
}
lappend lines "SRAM clock pins"
foreach sink [lsearch -all -inline -index 1 $ordered sram] {
    lappend lines [format "  %8.1f  %s" [lindex $sink 2] [lindex $sink 5]]
}

# ----------------------------------------------------------------------------
# Slew at every pin of the trees
# ----------------------------------------------------------------------------
# The walk starts at each clock port and passes through buffers, inverters
# and clock gates down to the sinks.
proc tree_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName]]
        if {[$iterm isOutputSignal] || ![regexp {^(BUF|INV|CKINV|ICG)} [[$inst getMaster] getName]]} {
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend pins [list [$inst getName] [[$output getMTerm] getName]]
                set pins [concat $pins [tree_pins [$output getNet]]]
            }
        }
    }
    return $pins
}

set slews {}
foreach clock {clk axil_clk} {
    foreach entry [tree_pins [[$block findBTerm $clock] getNet]] {
        lassign $entry inst_name pin_name
        set pin [get_pins [get_full_name [get_cells $inst_name]]/$pin_name]
        lappend slews [list [get_property $pin slew_max] [get_full_name $pin]]
    }
}
set slews [lsort -real -decreasing -index 0 $slews]
set worst_slew [lindex $slews 0 0]
lappend lines ""
lappend lines [format "clock slew      %6.1f ps at %d tree pins, limit %.0f: %s" $worst_slew [llength $slews] \
    $slew_limit [expr {$worst_slew <= $slew_limit ? "met" : "missed"}]]
foreach entry [lrange $slews 0 4] {
    lappend lines [format "  %8.1f  %s" {*}$entry]
}

set report [open $reports_dir/clock_tree_${stage}_$corner.rpt w]
foreach line $lines {
    puts $line
    puts $report $line
}
close $report
if {$insertion > $insertion_limit || $skew > $skew_limit || $worst_slew > $slew_limit} {
    error "the clock tree misses its insertion, skew or slew limit at the $corner corner"
}
