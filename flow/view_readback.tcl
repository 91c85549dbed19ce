# ----------------------------------------------------------------------------
# view_readback.tcl : hand-off views read back by each tool
# ----------------------------------------------------------------------------
# READBACK_STEP chooses what is read. A view that cannot be read, or one
# that fails a check below, stops the session with an error.
source [file dirname [info script]]/config.tcl

set step    $::env(READBACK_STEP)
set wrapper $views_dir/readback/rmm_wrapper.v
set corners {slow fast}

# Outputs that the design ties to a constant, as the result format and the
# AXI4-Lite responses define them. They have no arc in the models, and no
# other port may lack one.
set constant_outputs {}
for {set bit 20} {$bit < 32} {incr bit} {
    lappend constant_outputs "m_res_tdata\[$bit\]"
}
lappend constant_outputs {s_axil_bresp[0]} {s_axil_bresp[1]} {s_axil_rresp[0]} {s_axil_rresp[1]}

proc expect {condition message} {
    if {![uplevel 1 [list expr $condition]]} {
        error "read-back: $message"
    }
}

# Both models of the block under one wrapper, clocked from its own ports
proc time_wrapper {} {
    global corners views_dir wrapper constant_outputs
    define_corners {*}$corners
    foreach corner $corners {
        read_liberty -corner $corner $views_dir/rmm_$corner.lib
    }
    read_verilog $wrapper
    link_design rmm_wrapper
    create_clock -name clk      -period  694.4 [get_ports clk]
    create_clock -name axil_clk -period 1388.8 [get_ports axil_clk]
    set data_inputs {}
    foreach port [all_inputs] {
        if {[get_name $port] ni {clk axil_clk}} {
            lappend data_inputs $port
        }
    }
    set_input_delay  0 -clock clk $data_inputs
    set_output_delay 0 -clock clk [all_outputs]
    foreach corner $corners {
        set paths [find_timing_paths -corner $corner -path_delay min_max -group_path_count 10]
        expect {[llength $paths] > 0} "the model of the $corner corner times no path"
        report_checks -corner $corner -path_delay min_max -digits 1

        set untimed {}
        foreach port [all_outputs] {
            if {![llength [find_timing_paths -corner $corner -path_delay max -to $port]]} {
                lappend untimed [get_name $port]
            }
        }
        expect {[lsort $untimed] eq [lsort $constant_outputs]} \
            "the $corner model leaves [lsort $untimed] untimed, where only the constant outputs may be"
    }
}

switch $step {
    abstract {
        # LEF abstract with the technology, a wrapper written from its pins,
        # and both models behind it
        read_lef $tech_lef
        read_lef $views_dir/rmm.lef
        set master [[ord::get_db] findMaster rmm]
        expect {$master ne "NULL"} "rmm.lef defines no macro rmm"
        expect {[$master getType] eq "BLOCK"} "rmm is no block in rmm.lef"

        set widths {}
        set supplies {}
        foreach mterm [$master getMTerms] {
            set name [$mterm getName]
            if {[$mterm getSigType] in {POWER GROUND}} {
                lappend supplies $name
                continue
            }
            set direction [string tolower [$mterm getIoType]]
            if {[regexp {^(.+)\[(\d+)\]$} $name -> base index]} {
                set high [expr {[dict exists $widths $base] ? max([lindex [dict get $widths $base] 1], $index) : $index}]
                dict set widths $base [list $direction $high]
            } else {
                dict set widths $name [list $direction -1]
            }
        }
        expect {[lsort $supplies] eq {VDD VSS}} "the supply pins are [lsort $supplies], not VDD and VSS"

        # Signal pins on the outline, supply pins on M9, obstructions on
        # M1 to M7 and the M8 straps
        set width  [$master getWidth]
        set height [$master getHeight]
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    set layer [[$box getTechLayer] getName]
                    if {[$mterm getSigType] in {POWER GROUND}} {
                        expect {$layer eq "M9"} "supply pin [$mterm getName] has a shape on $layer"
                    } else {
                        set on_edge [expr {[$box xMin] == 0 || [$box yMin] == 0 || [$box xMax] == $width || [$box yMax] == $height}]
                        expect {$on_edge} "pin [$mterm getName] does not reach the outline"
                    }
                }
            }
        }
        set obstructed {}
        foreach box [$master getObstructions] {
            lappend obstructed [[$box getTechLayer] getName]
        }
        set obstructed [lsort -unique $obstructed]
        expect {$obstructed eq {M1 M2 M3 M4 M5 M6 M7 M8}} "the obstructions are on $obstructed"

        file mkdir [file dirname $wrapper]
        set ports {}
        set declarations {}
        set connections {}
        dict for {name entry} $widths {
            lassign $entry direction high
            set range [expr {$high >= 0 ? "\[$high:0\] " : ""}]
            lappend ports $name
            lappend declarations "  $direction $range$name;"
            lappend connections "    .$name\($name\)"
        }
        set output [open $wrapper w]
        puts $output "module rmm_wrapper ([join $ports {, }]);"
        puts $output [join $declarations \n]
        puts $output "  rmm block (\n[join $connections ,\n]\n  );"
        puts $output "endmodule"
        close $output

        time_wrapper
        set block [ord::get_db_block]
        set instance [$block findInst block]
        expect {$instance ne "NULL" && [[$instance getMaster] getName] eq "rmm"} "the wrapper does not hold the block"
        set signal_pins [expr {[llength [$master getMTerms]] - [llength $supplies]}]
        set model_pins  [llength [get_pins block/*]]
        expect {$model_pins == $signal_pins} "the model has $model_pins pins and the abstract $signal_pins"
        puts "read-back abstract: $signal_pins signal pins in the abstract and the models, both corners timed"
    }
    model {
        # The timer alone, without a layout reader
        time_wrapper
        puts "read-back model: both corners timed"
    }
    netlist {
        # Final netlist linked against the kit's LEFs and the block's SPEF
        read_lef $tech_lef
        foreach tag $threshold_tags {
            read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
        }
        read_lef $macro_lef
        define_corners {*}$corners
        foreach corner $corners {
            set tag [dict get $corner_tags $corner]
            foreach vt $vt_names {
                foreach group {AO INVBUF OA SIMPLE} {
                    set date [expr {$group eq "INVBUF" ? "220122" : "211120"}]
                    read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$date.lib.gz
                }
                read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
            }
            read_liberty -corner $corner $macro_lib
        }
        read_verilog $views_dir/rmm.v
        link_design rmm
        set instances [llength [[ord::get_db_block] getInsts]]
        expect {$instances > 0} "the netlist holds no instance"

        foreach corner $corners {
            read_spef -corner $corner $views_dir/rmm_$corner.spef
        }
        with_output_to_variable annotation {
            report_parasitic_annotation -report_unannotated
        }
        puts $annotation
        expect {[regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} "no parasitic annotation report"

        # A driver whose net has no load has no wire, so the SPEF rightly
        # leaves it out. Every other driver must be annotated.
        set loaded {}
        foreach line [split $annotation \n] {
            if {![regexp {^\s+(\S+/\S+)$} $line -> name]} {
                continue
            }
            set driver [get_pins -quiet $name]
            expect {[llength $driver] == 1} "the unannotated driver $name is not in the netlist"
            set pins [get_pins -of_objects [get_nets -of_objects $driver]]
            if {[llength $pins] > 1} {
                lappend loaded $name
            }
        }
        expect {[llength $loaded] == 0} "[llength $loaded] loaded drivers have no parasitics: [lrange $loaded 0 4]"
        puts "read-back netlist: $instances instances, every loaded driver annotated at both corners\
            ($unannotated drivers without load)"
    }
    default {
        error "read-back: unknown step $step"
    }
}
