# ----------------------------------------------------------------------------
# port_padding.tcl : stream-input paths split into padding, buffers and wire
# ----------------------------------------------------------------------------
# One corner and one check a session, on a routed database with its
# extracted parasitics: for every register fed from a stream input, the
# worst path's slack, the clock arrival at the capture register and at the
# budget's reference, and its delay split into hold padding (cells of the
# hold repair), the port buffer, other cells and wire.
source [file dirname [info script]]/../flow/config.tcl

set corner [env_default PADDING_CORNER slow]
set delay  [env_default PADDING_DELAY max]
set output $::env(PADDING_OUT)

set ::clock_tree_built 1
set_thread_count $thread_count
read_libraries $corner
read_db $::env(PADDING_DB)
# The parasitics come first, since the budgets' reference register is the
# one nearest the mean clock arrival when the constraints are read.
read_spef $::env(PADDING_SPEF)
read_sdc $::env(PADDING_SDC)

set file [open $output.part w]
puts $file [join {endpoint port slack launch_clock capture_clock padding padding_cells padding_masters port_buffer cells wire} \t]
set count 0
foreach port [get_ports {s_det_* s_map_* m_res_tready} -filter "direction == input"] {
    foreach path [find_timing_paths -path_delay $delay -from $port -group_path_count 100000 -endpoint_path_count 1] {
        set end [get_full_name [get_property $path endpoint]]
        if {[get_property [get_property $path endpoint] is_port]} {
            continue
        }
        with_output_to_variable text {
            report_checks -path_delay $delay -from $port -to [get_property $path endpoint] -digits 3
        }
        # Data lines: delay, time, edge, pin, master; clock lines name no edge.
        set padding 0.0
        set masters {}
        set cells 0.0
        set buffer 0.0
        set wire 0.0
        set launch ""
        set capture ""
        set in_data 0
        foreach line [split $text \n] {
            if {[regexp {^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+clock network delay} $line -> step at]} {
                if {$launch eq ""} { set launch $step } else { set capture $step }
                continue
            }
            if {[regexp {input external delay} $line]} {
                set in_data 1
                continue
            }
            if {[regexp {data arrival time} $line]} {
                set in_data 0
                continue
            }
            if {!$in_data} {
                continue
            }
            if {![regexp {^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+[v^]\s+(\S+)\s+\((\S+)\)} $line -> step at pin master]} {
                continue
            }
            if {$master in {in out}} {
                set wire [expr {$wire + $step}]
                continue
            }
            set pin_name [lindex [split $pin /] end]
            set instance [string range $pin 0 end-[expr {[string length $pin_name] + 1}]]
            if {[get_property [get_pins $pin] direction] eq "input"} {
                set wire [expr {$wire + $step}]
            } elseif {[string match hold* $instance]} {
                set padding [expr {$padding + $step}]
                lappend masters $master
            } elseif {[string match input* $instance]} {
                set buffer [expr {$buffer + $step}]
            } else {
                set cells [expr {$cells + $step}]
            }
        }
        if {$launch eq "" || $capture eq ""} {
            error "no clock arrivals in the path to $end"
        }
        puts $file [join [list $end [get_full_name $port] [format %.2f [get_property $path slack]] $launch $capture \
            [format %.2f $padding] [llength $masters] [expr {[llength $masters] ? [join [lsort -unique $masters] ,] : "-"}] \
            [format %.2f $buffer] [format %.2f $cells] [format %.2f $wire]] \t]
        incr count
    }
}
close $file
if {!$count} {
    error "no stream-input paths found"
}
file rename -force $output.part $output
puts "port_padding: $count endpoints, $delay, $corner corner, written to $output"
