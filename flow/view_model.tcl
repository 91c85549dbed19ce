# ----------------------------------------------------------------------------
# view_model.tcl : Liberty model of the block at one corner
# ----------------------------------------------------------------------------
source [file dirname [info script]]/config.tcl

# One corner a session, since with several loaded every model takes the
# slow corner's clock-to-output. The constraints are a copy without the
# driving cells, which would otherwise count into every arc.
set corner [env_default VIEW_CORNER slow]

set ::clock_tree_built 1
set_thread_count $thread_count
read_libraries $corner
read_db $results_dir/6_final.odb
source $platform_dir/setRC.tcl
read_spef $views_dir/rmm_$corner.spef
read_sdc $views_dir/constraints/func.sdc

write_timing_model -library_name rmm_$corner -cell_name rmm $views_dir/rmm_$corner.lib
