# ----------------------------------------------------------------------------
# retime_paths.tcl : worst path of each endpoint of a routed layout, retimed
# ----------------------------------------------------------------------------
# Reads a routed database with its extracted parasitics and a set of
# constraints, and writes one line per endpoint whose worst slack lies under
# RETIME_SLACK_MAX: slack, clocks, start and end points and the masters of
# the launching and capturing cells. One corner and one check a session.
# Without RETIME_SPEF the wires are estimated from the placement.
source [file dirname [info script]]/../flow/config.tcl

set corner    [env_default RETIME_CORNER slow]
set delay     [env_default RETIME_DELAY max]
set slack_max [env_default RETIME_SLACK_MAX 100.0]
set output    $::env(RETIME_OUT)

set ::clock_tree_built 1
set_thread_count $thread_count
read_libraries $corner
read_db $::env(RETIME_DB)
read_sdc $::env(RETIME_SDC)
# Extracted parasitics where given, else placement estimates.
if {[env_default RETIME_SPEF ""] ne ""} {
    read_spef $::env(RETIME_SPEF)
} else {
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
}

proc point_master {pin} {
    if {[get_property $pin is_port]} {
        return port
    }
    return [get_property [get_cells -of_objects $pin] ref_name]
}

proc point_name {pin} {
    get_full_name $pin
}

set paths [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $slack_max -unique_paths_to_endpoint]
set file [open $output.part w]
puts $file [join {slack start_clock end_clock start end start_master end_master arrival} \t]
set count 0
foreach path $paths {
    set start [get_property $path startpoint]
    set end   [get_property $path endpoint]
    set start_clock [get_property $path startpoint_clock]
    set end_clock   [get_property $path endpoint_clock]
    puts $file [join [list [format %.1f [get_property $path slack]] \
        [expr {$start_clock eq "" ? "-" : [get_full_name $start_clock]}] \
        [expr {$end_clock eq "" ? "-" : [get_full_name $end_clock]}] \
        [point_name $start] [point_name $end] [point_master $start] [point_master $end] \
        [format %.1f [get_property $path arrival]]] \t]
    incr count
}
close $file
file rename -force $output.part $output
puts "retime: $count endpoints under $slack_max ps, $delay, $corner corner, written to $output"
