# ----------------------------------------------------------------------------
# cts.tcl : clock tree on the placed design
# ----------------------------------------------------------------------------
source [file dirname [info script]]/config.tcl

load_stage 3_place.odb

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# Clock wires are estimated on the layer that carries them, not at the
# platform's mean of all layers.
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------------
# The tree builder would put the macros on a tree of their own that arrives
# early, so their clock pins leave the net now and join the register tree
# once it stands.
set macro_clock_net {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} {
        continue
    }
    set pin [$inst findITerm clk]
    dict set macro_clock_net [$inst getName] [[$pin getNet] getName]
    $pin disconnect
}

# ----------------------------------------------------------------------------
# Clock gate copies
# ----------------------------------------------------------------------------
# A gate that drives hundreds of registers sits near the root of the tree, so
# its clock arrives far ahead of its registers' and its enable loses that time
# from the cycle. Each gate is copied once for every group of at most
# clock_gate_fanout registers within clock_gate_span, split by location, and
# each copy is placed at the middle of its group. The copies then stand at
# leaf level.
proc split_by_location {sinks limit span} {
    set count  [llength $sinks]
    set xs     [lmap sink $sinks {lindex $sink 1}]
    set ys     [lmap sink $sinks {lindex $sink 2}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$count <= $limit && max($width, $height) <= $span} {
        return [list $sinks]
    }
    set axis    [expr {$width >= $height ? 1 : 2}]
    set ordered [lsort -integer -index $axis $sinks]
    set groups  [expr {max(2, ($count + $limit - 1) / $limit)}]
    set first   [expr {max(1, round($count * double(($groups + 1) / 2) / $groups))}]
    concat [split_by_location [lrange $ordered 0 $first-1] $limit $span] \
           [split_by_location [lrange $ordered $first end] $limit $span]
}

set copy_count 0
set split_gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set output [[$inst findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $inst} {
            lassign [$iterm getAvgXY] found x y
            lappend sinks [list $iterm $x $y]
        }
    }
    set groups [split_by_location $sinks $clock_gate_fanout [expr {$clock_gate_span * $dbu}]]
    if {[llength $groups] == 1} {
        continue
    }
    set master [$inst getMaster]
    set name   [$inst getName]
    foreach group [lrange $groups 1 end] {
        set copy [odb::dbInst_create $block $master ${name}_copy_$copy_count]
        set net  [odb::dbNet_create $block ${name}_copy_${copy_count}_clock]
        $net setSigType CLOCK
        foreach pin {CLK ENA SE} {
            [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
        }
        [$copy findITerm GCLK] connect $net
        set xs {}
        set ys {}
        foreach sink $group {
            lassign $sink iterm x y
            $iterm disconnect
            $iterm connect $net
            lappend xs $x
            lappend ys $y
        }
        $copy setLocation [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
                          [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
        $copy setPlacementStatus PLACED
        incr copy_count
    }
    set xs [lmap sink [lindex $groups 0] {lindex $sink 1}]
    set ys [lmap sink [lindex $groups 0] {lindex $sink 2}]
    $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
                      [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    incr split_gates
}
puts [format "%-24s %10d into %d copies" "clock gates split" $split_gates $copy_count]
detailed_placement

# The tree builder moves some gates away from their registers as it builds,
# so the gates are locked until the tree stands.
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        $inst setPlacementStatus LOCKED
    }
}

# ----------------------------------------------------------------------------
# Gated nets
# ----------------------------------------------------------------------------
set gate_report [open $reports_dir/4_1_tree_gated_nets.rpt w]
puts $gate_report [format "%-60s %6s" "gated clock net" sinks]
set gated_nets {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm GCLK] getNet]
    lappend gated_nets [$net getName]
    puts $gate_report [format "%-60s %6d" [$net getName] [expr {[llength [$net getITerms]] - 1}]]
}
close $gate_report
puts [format "%-24s %10d" "gated clock nets" [llength $gated_nets]]

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
# The sinks of the upper tree are the copied gates, which lie apart, so the
# clusters are bounded in span as well as in count. Unbounded, single tree
# wires ran 100 um to a gate and its clock slew reached 80 ps at SS. With
# buffers at most 60 um apart it stays under 60 ps, for about 30 ps more
# insertion delay.
clock_tree_synthesis \
    -root_buf                      $clock_root_buffer \
    -buf_list                      $clock_buffers \
    -sink_clustering_max_diameter  $clock_sink_span \
    -distance_between_buffers      $clock_buffer_span \
    -max_slew                      $clock_tree_slew

# ----------------------------------------------------------------------------
# SRAM clock pins on the register tree
# ----------------------------------------------------------------------------
# A macro's clock pin loads as much as forty register pins, so it gets a
# buffer of its own beside the pin, fed from the branch that feeds the
# nearest leaf buffer of its own clock. It then arrives with the registers.
set db [ord::get_db]
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc tree_root {net} {
    while {1} {
        set driver [driver_of $net]
        if {$driver eq "" || ![regexp {^(BUF|CKINV|INV)} [[[$driver getInst] getMaster] getName]]} {
            return [$net getName]
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

set leaf_buffers {}
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]] || [[$inst findITerm Y] getNet] eq "NULL"} {
        continue
    }
    set output [[$inst findITerm Y] getNet]
    if {[$output getSigType] ne "CLOCK"} {
        continue
    }
    foreach iterm [$output getITerms] {
        if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            lappend leaf_buffers [list $inst [tree_root $output]]
            break
        }
    }
}

set halo_dbu   [expr {round(($macro_halo + 0.5) * $dbu)}]
set index      0
set sram_buffers {}
dict for {name root_name} $macro_clock_net {
    set macro [$block findInst $name]
    set pin   [$macro findITerm clk]
    lassign [$pin getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 1e12
    foreach leaf $leaf_buffers {
        lassign $leaf buffer root
        if {$root ne $root_name} {
            continue
        }
        lassign [$buffer getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set best          $buffer
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no buffer of the $root_name tree for macro $name"
    }

    set master [$db findMaster $sram_clock_buffer]
    set buffer [odb::dbInst_create $block $master sram_clock_buffer_$index]
    set net    [odb::dbNet_create $block sram_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$best findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $pin connect $net

    set box [$macro getBBox]
    if {[$macro getOrient] in {MY R180}} {
        set x [expr {[$box xMax] + $halo_dbu}]
    } else {
        set x [expr {[$box xMin] - $halo_dbu - [$master getWidth]}]
    }
    $buffer setLocation $x $pin_y
    $buffer setPlacementStatus PLACED
    lappend sram_buffers $buffer $macro
    incr index
}

# A macro that still arrives a buffer's delay after the registers' mean is
# fed from one level further up the tree.
proc mean_latency {clock} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        set total [expr {$total + [get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]}]
        incr count 2
    }
    expr {$total / $count}
}

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set core_latency [mean_latency clk]
set raised 0
foreach {buffer macro} $sram_buffers {
    set pin     [get_pins [get_full_name [get_cells [$macro getName]]]/clk]
    set latency [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
    set input   [$buffer findITerm A]
    set driver  [driver_of [$input getNet]]
    if {$latency - $core_latency > $clock_balance_step && $driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set feed [[[$driver getInst] findITerm A] getNet]
        $input disconnect
        $input connect $feed
        incr raised
    }
}
estimate_parasitics -placement
puts [format "%-24s %10d" "macros fed a level up" $raised]

# ----------------------------------------------------------------------------
# AXI4-Lite clock to the core clock's latency
# ----------------------------------------------------------------------------
# The builder balances each clock alone, and axil_clk, with few registers,
# comes out early. Buffers at its root delay it to the mean of clk.
set core_latency [mean_latency clk]
set axil_port    [$block findBTerm axil_clk]
set delay_master [$db findMaster $clock_delay_buffer]
set delay_x [expr {[[$block getCoreArea] xMin] + $dbu}]
set delay_y [[$block getCoreArea] yMin]
set step 0
while {[set axil_latency [mean_latency axil_clk]] < $core_latency - $clock_balance_step / 2} {
    set port_net [$axil_port getNet]
    set buffer   [odb::dbInst_create $block $delay_master axil_clock_delay_$step]
    set net      [odb::dbNet_create $block axil_clock_delayed_$step]
    $net setSigType CLOCK
    foreach iterm [$port_net getITerms] {
        $iterm disconnect
        $iterm connect $net
    }
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {$delay_x + $step * [$delay_master getWidth]}] $delay_y
    $buffer setPlacementStatus PLACED
    estimate_parasitics -placement
    incr step
}
puts [format "%-24s %10.1f ps" "clk mean latency" $core_latency]
puts [format "%-24s %10.1f ps after %d delay buffers" "axil_clk mean latency" $axil_latency $step]

foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        $inst setPlacementStatus PLACED
    }
}
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Timing behind the tree
# ----------------------------------------------------------------------------
# The constraints are read again so that the port budgets count from the
# registers' mean clock arrival. Timing repair follows in a stage of its own.
read_sdc $sdc_file
estimate_parasitics -placement
set timing_report $reports_dir/4_1_tree_timing.rpt
report_tns                                                      >  $timing_report
report_wns                                                      >> $timing_report
report_worst_slack -max                                         >> $timing_report
report_worst_slack -min                                         >> $timing_report
report_clock_skew                                               >> $timing_report
report_checks -path_delay max -format end -group_path_count 20  >> $timing_report
report_checks -path_delay min -format end -group_path_count 20  >> $timing_report
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $timing_report
report_checks -path_delay min -fields {slew cap fanout} -digits 1 >> $timing_report
report_named_paths 4_1_tree

save_stage 4_1_tree
