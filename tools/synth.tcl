# ----------------------------------------------------------------------------
# synth.tcl : gatesyn script for the rmm block
# ----------------------------------------------------------------------------
# tools.mk passes the result folder, sources, Liberty files, constraints and
# thread count in SYNTH_* variables of the environment. SYNTH_LANES, if not
# empty, overrides the LANES parameter of the top.

set out     $::env(SYNTH_OUT)
set sources $::env(SYNTH_SOURCES)
set kit     $::env(FLOW_HOME)/platforms/asap7

file mkdir $out
set_thread_count $::env(SYNTH_THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}

read_lef -tech $kit/lef/asap7_tech_1x_201209.lef
read_lef -library [list $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                        $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                        $kit/lef/fakeram_256x128.lef]
flow_source $kit/setRC.tcl

# ----------------------------------------------------------------------------
# Cell choice
# ----------------------------------------------------------------------------
# Fractional drives as the platform bars them. Registers map only to the
# rising-edge flip-flops that have a scan twin (DFFHQNx1 to x3 become SDFHx1
# to x3 after the floorplan), so every other sequential cell is barred.
set_dont_use {*x1p*_ASAP7_* *xp*_ASAP7_*
              DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# SLVT counts as twice the area of its LVT twin, which keeps it to the paths
# that need it.
set_layout_estimate -figures {leak_price 1.0}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
# Assertions serve the simulations only.
if {[info exists ::env(SYNTH_LANES)] && $::env(SYNTH_LANES) ne ""} {
    read_rtl -top rmm -ignore_assertions -parameter LANES=$::env(SYNTH_LANES) $sources
} else {
    read_rtl -top rmm -ignore_assertions $sources
}

set_reset_inputs {rst_n axil_rst_n}

# Registers keep the names and polarity of the RTL, constant and equal ones
# included, so that equivalence and sign-off pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Cells are grouped by unit for reports and floorplan regions, while logic is
# still optimised across the unit borders.
set_keep_hierarchy -all -across

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# Synthesis spends all spare time on area, so it aims at a late derate 5%
# above the constraints' to leave room for placement and wires. The reports
# afterwards use the constraints' own derate again.
set_timing_derate -late 1.10 -cell_delay
synthesize -stages $out/stages
set_timing_derate -late 1.05 -cell_delay

write_netlist -flat -paths $out/rmm.v

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_results                             > $out/results.txt
report_estimate -path_count 4              > $out/estimate.txt
report_cell_usage                          > $out/cell_usage.txt
report_wns                                 > $out/wns.txt
report_tns                                 > $out/tns.txt
report_checks -path_count 5000 -format end > $out/endpoints.txt
report_checks -path_count 10               > $out/paths.txt

# Cells by unit: the first level of the instance path names the unit, and
# cells of the top itself count as rmm.
set units {}
foreach cell [get_cells *] {
    set name [string trimleft [get_full_name $cell] \\]
    set unit [lindex [split $name ./] 0]
    if {$unit eq $name} {
        set unit rmm
    }
    set master [get_property $cell ref_name]
    dict set units $unit 1
    foreach {field add} [list cells  1 \
                              area   [get_property $cell area] \
                              flops  [string match DFF* $master] \
                              slvt   [string match *_SL $master] \
                              macros [string match fakeram* $master]] {
        set total($unit,$field) [expr {[info exists total($unit,$field)] ? $total($unit,$field) + $add : $add}]
        set total(total,$field) [expr {[info exists total(total,$field)] ? $total(total,$field) + $add : $add}]
    }
}

set report [open $out/units.txt w]
puts $report [format "%-24s %8s %8s %8s %7s %12s" unit cells flops slvt macros area_um2]
foreach unit [concat [lsort [dict keys $units]] total] {
    puts $report [format "%-24s %8d %8d %8d %7d %12.1f" $unit $total($unit,cells) $total($unit,flops) \
                      $total($unit,slvt) $total($unit,macros) $total($unit,area)]
}
close $report
