# ----------------------------------------------------------------------------
# config.tcl : layout settings and shared steps of the rmm block
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Run environment
# ----------------------------------------------------------------------------
proc env_default {name value} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        set ::env($name) $value
    }
    return $::env($name)
}

set design_name         rmm
set platform_dir        [env_default PLATFORM_DIR        $::env(FLOW_HOME)/platforms/asap7]
set results_dir         [env_default RESULTS_DIR         build/rmm]
set reports_dir         [env_default REPORTS_DIR         $results_dir/reports]
set netlist_file        [env_default SYNTH_NETLIST_FILES $results_dir/synth/rmm.v]
set sdc_file            [env_default SDC_FILE            constraints/func.sdc]
set thread_count        [env_default NUM_CORES           8]

# ----------------------------------------------------------------------------
# Libraries: slow corner SS (0.63 V, 100 C) by default
# ----------------------------------------------------------------------------
set threshold_tags      {L SL R}
set vt_names            {LVT SLVT RVT}
set lib_dir             $platform_dir/lib/NLDM
set tech_lef            $platform_dir/lef/asap7_tech_1x_201209.lef
set macro_lef           $platform_dir/lef/fakeram_256x128.lef
set macro_lib           $lib_dir/fakeram_256x128.lib
set site_name           asap7sc7p5t
set dont_use_cells      {*x1p*_ASAP7* *xp*_ASAP7* SDFL* DFFL* DFFHQx4* DFFASRHQN* ICG*DC*}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The die was fixed at RTL freeze from 63 % utilization at 1.5:1 and stays
# so whatever the netlist holds now; doc/spec.rst gives the derivation.
set utilization_target  0.63
set aspect_ratio        1.5
set die_width           308.016
set die_height          205.200
set row_height          0.270
set core_grid_y         2.160         ;# 8 rows, also a multiple of the M4 pitch
set core_grid_x         0.432         ;# 8 sites, also a multiple of the M5 pitch
set margin_y            2.160
set margin_x            3.240         ;# 1.5 times margin_y keeps the die at 1.5:1

# ----------------------------------------------------------------------------
# Macros and strips
# ----------------------------------------------------------------------------
set macro_master        fakeram_256x128
set banks_per_lane      4
set macro_lane_regexp   {lane\D*(\d+)}
set macro_bank_regexp   {(?:bank|sram|ram)\D*(\d+)}
set macro_halo          2.160
set macro_flip_offset   0.024         ;# half the M4 pitch
set channel_min         14.0
set strip_density       0.60
set front_units         {ingress gate registers}
set back_units          {reduce}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density       0.60
set stall_register      {stall.stall_q*}
set broadcast_from      {ingress.det_*}
set broadcast_to        {lanes*.lane.operand_*}

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
set setup_margin        10.0          ;# ps, for the wires still to come
set hold_margin         10.0          ;# ps, flat timing reads hold a little worse
set eco_hold_margin     10.0          ;# ps, on the extracted routed layout

# ----------------------------------------------------------------------------
# Taps and layers
# ----------------------------------------------------------------------------
set tap_distance        25
set tap_limit           30.0
set signal_layers       M2-M7
set clock_layers        M4-M7
set bottom_route_layer  M2
set top_signal_layer    M7
set route_adjustments   {M2 0.50 M3 0.35 M4 0.25 M5 0.20 M6 0.15 M7 0.15}
set pin_layer_h         M4
set pin_layer_v         M5
set clock_wire_layer    M5

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
set clock_root_buffer   BUFx12f_ASAP7_75t_L
set clock_buffers       {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set sram_clock_buffer   BUFx8_ASAP7_75t_L
set clock_delay_buffer  BUFx4_ASAP7_75t_L
set clock_balance_step  15.0          ;# ps, about one buffer
set clock_gate_fanout   24
set clock_gate_span     20.0          ;# um
set clock_sink_span     30.0          ;# um
set clock_buffer_span     60.0          ;# um
set clock_tree_slew     35.0          ;# ps at SS, the limit being 60 at TT

# ----------------------------------------------------------------------------
# Fill and views
# ----------------------------------------------------------------------------
set fill_cells          {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
set views_dir           [env_default VIEWS_DIR $results_dir/views]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_chain_count    16
set scan_axil_chain     15
set scan_stripe         4.0
set scan_enable_port    scan_en

# ----------------------------------------------------------------------------
# Shared steps
# ----------------------------------------------------------------------------
# One corner is read plain, several each under its own name. The SRAM has
# one view, which serves every corner.
set corner_tags         {slow SS typical TT fast FF}

proc read_libraries {{corners slow}} {
    global tech_lef macro_lef macro_lib platform_dir lib_dir threshold_tags vt_names corner_tags

    read_lef $tech_lef
    foreach tag $threshold_tags {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
    }
    read_lef $macro_lef

    set scene {}
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        if {[llength $corners] > 1} {
            set scene [list -corner $corner]
        }
        set tag [dict get $corner_tags $corner]
        foreach vt $vt_names {
            foreach group {AO INVBUF OA SIMPLE} {
                set date [expr {$group eq "INVBUF" ? "220122" : "211120"}]
                read_liberty {*}$scene $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$date.lib.gz
            }
            read_liberty {*}$scene $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
        }
        read_liberty {*}$scene $macro_lib
    }
}

proc load_stage {odb_name {corners slow}} {
    global results_dir sdc_file platform_dir thread_count dont_use_cells
    global signal_layers clock_layers

    set_thread_count $thread_count
    read_libraries $corners
    read_db $results_dir/$odb_name
    read_sdc $sdc_file
    source $platform_dir/setRC.tcl
    set_dont_use $dont_use_cells
    set_routing_layers -signal $signal_layers -clock $clock_layers
}

proc port_names {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    return $names
}

# The AXI4-Lite and reset ports take the south edge up to the first pin
# channel, the scan ports the rest of it.
proc place_ports {} {
    global pin_layer_h pin_layer_v macro_master

    set block [ord::get_db_block]
    set dbu   [$block getDefUnits]
    set core_x0  [[$block getCoreArea] xMin]
    set core_x1  [[$block getCoreArea] xMax]
    set west_end $core_x1
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $macro_master && [$inst getOrient] in {R0 MX}} {
            set west_end [expr {min($west_end, [[$inst getBBox] xMin])}]
        }
    }
    set south_start [expr {($core_x0 + 3 * $dbu) / double($dbu)}]
    set south_split [expr {$west_end / double($dbu)}]
    set south_end   [expr {$core_x1 / double($dbu)}]
    set axil_ports  [concat [port_names s_axil_*] [port_names axil_rst_n] [port_names rst_n]]

    set_io_pin_constraint -pin_names [concat [port_names s_det_*] [port_names s_map_*]] -region left:*
    set_io_pin_constraint -pin_names [port_names m_res_*] -region right:*
    set_io_pin_constraint -pin_names $axil_ports -region [format "bottom:%.3f-%.3f" $south_start $south_split]
    set_io_pin_constraint -pin_names [port_names scan_*] -region [format "bottom:%.3f-%.3f" $south_split $south_end]
    place_pins -hor_layers $pin_layer_h -ver_layers $pin_layer_v -corner_avoidance 2.0
}

proc register_cells {pattern} {
    set found {}
    foreach cell [get_cells -hierarchical $pattern] {
        if {[regexp {^(SDF|DFF)} [get_property $cell ref_name]]} {
            lappend found $cell
        }
    }
    if {![llength $found]} {
        error "no register matches $pattern"
    }
    return $found
}

# The plan's named paths: the stall register to the SRAM enables, to the
# clock gates and elsewhere, its inputs, and the operand broadcast from the
# issue register to the lanes.
proc report_named_paths {stage} {
    global reports_dir stall_register broadcast_from broadcast_to

    set stall_pins [get_pins -of_objects [register_cells $stall_register] -filter "direction == output"]
    set fields     {-fields {slew cap fanout} -digits 1}
    set report     $reports_dir/${stage}_stall.rpt
    report_checks -path_delay max -through $stall_pins -to [get_pins -hierarchical */ce_in] -group_path_count 3 {*}$fields >  $report
    report_checks -path_delay max -through $stall_pins -to [get_pins -hierarchical */ENA] -group_path_count 3 {*}$fields   >> $report
    report_checks -path_delay max -through $stall_pins -group_path_count 3 {*}$fields                                     >> $report
    report_checks -path_delay max -to [register_cells $stall_register] -group_path_count 3 {*}$fields                      >> $report

    set report $reports_dir/${stage}_broadcast.rpt
    report_checks -path_delay max -from [register_cells $broadcast_from] -to [register_cells $broadcast_to] \
        -group_path_count 5 {*}$fields > $report
}

proc save_stage {name} {
    global results_dir
    write_db $results_dir/$name.odb
    write_def $results_dir/$name.def
}

# Worst slack, total negative slack and failing endpoints at each corner
proc corner_slacks {corner delay} {
    with_output_to_variable text {
        report_checks -corner $corner -path_delay $delay -format end -group_path_count 100000 -endpoint_path_count 1
    }
    set worst 1e9
    set total 0.0
    set failing 0
    foreach line [split $text \n] {
        if {[regexp {\s(-?\d+\.\d+)\s+\((MET|VIOLATED)\)\s*$} $line -> slack]} {
            set worst [expr {min($worst, $slack)}]
            if {$slack < 0} {
                set total [expr {$total + $slack}]
                incr failing
            }
        }
    }
    list $worst $total $failing
}

proc report_corner_summary {stage corners} {
    global reports_dir

    set lines [list [format "%-10s %10s %12s %6s %10s %12s %6s" corner "setup WNS" "setup TNS" fails "hold WNS" "hold TNS" fails]]
    foreach corner $corners {
        lappend lines [format "%-10s %10.1f %12.1f %6d %10.1f %12.1f %6d" $corner \
            {*}[corner_slacks $corner max] {*}[corner_slacks $corner min]]
    }
    set report [open $reports_dir/${stage}_corners.rpt w]
    foreach line $lines {
        puts $line
        puts $report $line
    }
    close $report
}

# Share of each threshold flavour among the standard cells; fill and taps
# are left out. The specification allows at most 35 % SLVT.
set slvt_limit          35.0

proc report_vt_mix {stage} {
    global reports_dir slvt_limit

    set counts {R 0 L 0 SL 0}
    set total 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
            continue
        }
        if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
            dict incr counts $flavour
            incr total
        }
    }
    set lines [list [format "%-8s %8s %8s" flavour cells share]]
    foreach {flavour name} {SL SLVT L LVT R RVT} {
        lappend lines [format "%-8s %8d %7.1f%%" $name [dict get $counts $flavour] [expr {100.0 * [dict get $counts $flavour] / $total}]]
    }
    lappend lines [format "%-8s %8d" total $total]
    set share [expr {100.0 * [dict get $counts SL] / $total}]
    lappend lines [format "SLVT share %.1f %%, limit %.0f %%: %s" $share $slvt_limit [expr {$share <= $slvt_limit ? "met" : "missed"}]]
    set report [open $reports_dir/${stage}_vt_mix.rpt w]
    foreach line $lines {
        puts $line
        puts $report $line
    }
    close $report
    return $share
}
