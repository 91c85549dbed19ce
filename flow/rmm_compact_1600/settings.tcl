# ----------------------------------------------------------------------------
# settings.tcl : layout settings of the compact 1.6 GHz grade
# ----------------------------------------------------------------------------
# Read after the grade's settings and then the compact outline's, which stay
# in force unless set here.

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Every pin as in the compact base's layout after its scan stitching, which
# the make file of the grade copies into the tree.
set released_pins_def   build/released/3_2_stitch.def

# ----------------------------------------------------------------------------
# Stage hooks
# ----------------------------------------------------------------------------
# Steps of this grade alone run inside the shared stage scripts, just before
# the stage named is saved, from the tree's flow folder.
set stage_hooks {
    4_cts gate_slew.tcl
}

if {[info commands save_shared_stage] eq ""} {
    rename save_stage save_shared_stage
    proc save_stage {name} {
        global stage_hooks
        if {[dict exists $stage_hooks $name]} {
            uplevel #0 [list source [file join [file dirname [info script]] [dict get $stage_hooks $name]]]
        }
        save_shared_stage $name
    }
}

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------
# Gates whose output net passes clock_split_slew at SS on placement
# estimates take the next drive of this list.
set gate_drives         {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
