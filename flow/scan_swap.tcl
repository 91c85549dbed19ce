# ----------------------------------------------------------------------------
# scan_swap.tcl : swap every flop for its scan twin
# ----------------------------------------------------------------------------
source [file dirname [info script]]/config.tcl

load_stage 2_1_floorplan.odb

set db           [ord::get_db]
set block        [ord::get_db_block]
set enable_net   [[$block findBTerm $scan_enable_port] getNet]

# The scan inputs share one tie until the chains are stitched after global
# placement, which removes it.
set tie_master   [$db findMaster TIELOx1_ASAP7_75t_L]
set tie          [odb::dbInst_create $block $tie_master scan_input_tie]
set tie_net      [odb::dbNet_create $block scan_input_tie_low]
[$tie findITerm L] connect $tie_net

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
# The scan twin has two more pins, which the database refuses in a master
# swap, so each flop is created again under its own name on its own nets.
set swapped  0
set refused  {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^DFFHQN(x\d)_ASAP7_75t_(\w+)$} $name -> drive vt]} {
        set scan_master [$db findMaster SDFH${drive}_ASAP7_75t_$vt]
        set inst_name   [$inst getName]
        set nets        {}
        foreach pin {D CLK QN} {
            lappend nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $block $scan_master $inst_name]
        foreach {pin net} $nets {
            if {$net ne "NULL"} {
                [$flop findITerm $pin] connect $net
            }
        }
        [$flop findITerm SE] connect $enable_net
        [$flop findITerm SI] connect $tie_net
        incr swapped
    } elseif {[regexp {^(DFF|DHL|DLL)} $name]} {
        lappend refused "[$inst getName] ($name)"
    }
}

# A storage cell without a scan twin would leave a hole in the chains.
if {[llength $refused]} {
    error "[llength $refused] storage cells have no scan twin, first: [lrange $refused 0 4]"
}
puts [format "%-24s %10d" "flops swapped" $swapped]

save_stage 2_2_scan
