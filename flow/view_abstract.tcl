# ----------------------------------------------------------------------------
# view_abstract.tcl : LEF abstract, netlist and threshold mix
# ----------------------------------------------------------------------------
source [file dirname [info script]]/config.tcl

load_stage 6_final.odb
file mkdir $views_dir

write_abstract_lef -bloat_occupied_layers $views_dir/rmm.lef
# Fill cells have no function and stay out of the netlist.
set fillers {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master isFiller]} {
            lappend fillers [$master getName]
        }
    }
}
write_verilog -remove_cells $fillers $views_dir/rmm.v

# The threshold mix is a limit of the specification, so the view fails when
# SLVT is over it.
set share [report_vt_mix 6_final]
file copy -force $reports_dir/6_final_vt_mix.rpt $views_dir/rmm_vt_mix.rpt
if {$share > $slvt_limit} {
    error [format "SLVT is %.1f %% of the cells, over the limit of %.0f %%" $share $slvt_limit]
}
