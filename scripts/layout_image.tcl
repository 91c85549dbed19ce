# ----------------------------------------------------------------------------
# layout_image.tcl : picture of a saved layout from its DEF
# ----------------------------------------------------------------------------
# Run in openroad with QT_QPA_PLATFORM=offscreen and without -gui, which
# fails to write the file. DEF_FILE names the layout, IMAGE_FILE the picture.
set platform_dir $::env(FLOW_HOME)/platforms/asap7

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag {L SL R} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x128.lef
read_def $::env(DEF_FILE)

# The display settings cannot be changed without the window, so the supply
# wires, which would cover the cells, are dropped from this session's copy.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach wire [$net getSWires] {
            odb::dbSWire_destroy $wire
        }
    }
}

set width 1600
if {[info exists ::env(IMAGE_WIDTH)]} {
    set width $::env(IMAGE_WIDTH)
}
save_image -width $width $::env(IMAGE_FILE)
