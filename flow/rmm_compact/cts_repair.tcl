# ----------------------------------------------------------------------------
# cts_repair.tcl : timing repair behind the clock tree at both corners (compact)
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
# Port buffers
# ----------------------------------------------------------------------------
# Each switching port gets a buffer of its own, so that the outside sees one
# known load and drive. Timing repair keeps these buffers.
buffer_ports -inputs -outputs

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
