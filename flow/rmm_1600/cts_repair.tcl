# ----------------------------------------------------------------------------
# cts_repair.tcl : timing repair behind the clock tree at both corners (grade)
# ----------------------------------------------------------------------------
source [file dirname [info script]]/config.tcl

# The port budgets count from the registers' mean clock arrival once the tree
# stands, so the constraints are read with the tree marked as built.
set ::clock_tree_built 1
set corners {slow fast}
load_stage 4_1_tree.odb $corners

set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Clock slew at the leaves
# ----------------------------------------------------------------------------
# The largest clock buffer drives each leaf net. Where a leaf net's slowest
# pin comes within a few picoseconds of the 60 ps limit on placement
# estimates at SS, the buffer gets a twin on the same input, and the loads
# on the far half of the net, by location along its longer side, move to it.
set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc worst_load_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set pin [get_pins [get_full_name [get_cells [[$iterm getInst] getName]]]/[[$iterm getMTerm] getName]]
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}

set split_leaves 0
foreach inst [$block getInsts] {
    if {[lsearch -exact $clock_buffers [[$inst getMaster] getName]] < 0} {
        continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [$output getSigType] ne "CLOCK" || [worst_load_slew $output] <= $clock_split_slew} {
        continue
    }
    set loads {}
    foreach iterm [$output getITerms] {
        if {![$iterm isOutputSignal]} {
            lassign [$iterm getAvgXY] found x y
            lappend loads [list $iterm $x $y]
        }
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set far [lrange [lsort -integer -index $axis $loads] [expr {[llength $loads] / 2}] end]
    set twin [odb::dbInst_create $block [$inst getMaster] [$inst getName]_twin]
    set net  [odb::dbNet_create $block [$output getName]_twin]
    $net setSigType CLOCK
    [$twin findITerm A] connect [[$inst findITerm A] getNet]
    [$twin findITerm Y] connect $net
    set xs {}
    set ys {}
    foreach load $far {
        lassign $load iterm x y
        $iterm disconnect
        $iterm connect $net
        lappend xs $x
        lappend ys $y
    }
    $twin setLocation [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $twin setPlacementStatus PLACED
    incr split_leaves
}
estimate_parasitics -placement
puts [format "%-24s %10d" "leaf nets split" $split_leaves]

# ----------------------------------------------------------------------------
# Clock gates on input port paths
# ----------------------------------------------------------------------------
# A clock gate's clock pin sits a gate and a buffer ahead of its registers,
# and the tree reaches the gates near the stream ports early, so an enable
# that comes from an input port loses that time against a budget that counts
# from the registers' mean arrival. At 625 ps such gates take the SLVT
# master, whose enable setup is about 10 ps shorter, and their clock pins get
# a buffer of their own, which moves the gate and its registers towards the
# mean. The gates are those whose enable an input of the streams reaches.
set port_gates [dict create]
foreach port [get_ports {s_det_* s_map_* m_res_*} -filter "direction == input"] {
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
        if {[get_property $pin is_port]} {
            continue
        }
        set cell [get_cells -of_objects $pin]
        if {[string match ICG* [get_property $cell ref_name]] && [get_property $pin lib_pin_name] eq "ENA"} {
            dict set port_gates [get_full_name $cell] 1
        }
    }
}
set moved 0
set gate_buffers [dict create]
foreach name [dict keys $port_gates] {
    set inst   [$block findInst $name]
    set master [$inst getMaster]
    set slvt   [$db findMaster [regsub {_[A-Z]+$} [$master getName] _SL]]
    if {$slvt eq "NULL"} {
        error "no SLVT master for [$master getName]"
    }
    $inst swapMaster $slvt
    set clock_pin [get_pins $name/CLK]
    lassign [$inst getLocation] x y
    set buffer [insert_buffer -buffer_cell $clock_delay_buffer -load_pins $clock_pin \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name port_gate_clock_$moved -net_name port_gate_clock_$moved]
    dict set gate_buffers $name [get_full_name $buffer]
    incr moved
}
estimate_parasitics -placement

# The sign-off holds the registers on port paths within 5 % of the period of
# the mean arrival. A gate whose registers the buffer takes past the mean by
# more than port_gate_window keeps its SLVT master but loses the buffer.
proc arrival {pin} {
    expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}
}
set total 0.0
set count 0
foreach pin [all_registers -clock clk -clock_pins] {
    set total [expr {$total + [arrival $pin]}]
    incr count
}
set mean [expr {$total / $count}]
set removed 0
dict for {name buffer_name} $gate_buffers {
    set latest 0.0
    foreach pin [get_fanout -from [get_pins $name/GCLK] -endpoints_only] {
        if {[get_property $pin is_port]} {
            continue
        }
        set latest [expr {max($latest, [arrival $pin])}]
    }
    if {$latest > $mean + $port_gate_window} {
        set buffer [$block findInst $buffer_name]
        set input  [[$buffer findITerm A] getNet]
        set output [[$buffer findITerm Y] getNet]
        set gate_clock [[$block findInst $name] findITerm CLK]
        $gate_clock disconnect
        $gate_clock connect $input
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
        incr removed
    }
}
estimate_parasitics -placement
puts [format "%-24s %10d, %d with a clock buffer, mean %.1f ps" "port clock gates" $moved [expr {$moved - $removed}] $mean]

# ----------------------------------------------------------------------------
# Flip-flops on input port paths
# ----------------------------------------------------------------------------
# The stream inputs end at RVT flip-flops whose setup time is about 10 ps
# longer than that of their LVT twins, and their hold padding at FF leaves
# no room at SS. They take the LVT master (design review item SG-3).
set port_flops 0
foreach port [get_ports {s_det_* s_map_* m_res_*} -filter "direction == input"] {
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
        if {[get_property $pin is_port]} {
            continue
        }
        set inst   [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        set master [[$inst getMaster] getName]
        if {[regexp {^(SDFH\w+)_ASAP7_75t_R$} $master -> base]} {
            $inst swapMaster [$db findMaster ${base}_ASAP7_75t_L]
            incr port_flops
        }
    }
}
puts [format "%-24s %10d" "port flip-flops to LVT" $port_flops]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# Each switching port gets a buffer of its own, so that the outside sees one
# known load and drive. Timing repair keeps these buffers.
buffer_ports -inputs -outputs

# At 625 ps the repairs behind, the ECO's included, rebuild logic next to
# the ports, and one such rebuild took a port's buffer away. The buffers are
# therefore kept from every later change.
set port_buffers 0
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
        [[lindex $iterms 0] getInst] setDoNotTouch 1
        incr port_buffers
    }
}
puts [format "%-24s %10d" "port buffers kept" $port_buffers]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Copied clock gates share their enable and their test enable, whose nets
# now reach every copy. The scan enable is held by case analysis in the
# functional mode, so the case is lifted while its net is repaired.
unset_case_analysis [get_ports $scan_enable_port]
repair_design
set_case_analysis 0 [get_ports $scan_enable_port]
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold  -hold_margin  $hold_margin

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Timing at both corners
# ----------------------------------------------------------------------------
estimate_parasitics -placement
set timing_report $reports_dir/4_cts_timing.rpt
report_design_area                                                              >  $timing_report
report_check_types -max_slew -max_capacitance -max_fanout                       >> $timing_report
foreach corner $corners {
    report_checks -corner $corner -path_delay max -format end -group_path_count 20 >> $timing_report
    report_checks -corner $corner -path_delay min -format end -group_path_count 20 >> $timing_report
    report_checks -corner $corner -path_delay max -fields {slew cap fanout} -digits 1 >> $timing_report
    report_checks -corner $corner -path_delay min -fields {slew cap fanout} -digits 1 >> $timing_report
}
report_corner_summary 4_cts $corners
report_vt_mix 4_cts
report_named_paths 4_cts

save_stage 4_cts
