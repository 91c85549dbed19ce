# ----------------------------------------------------------------------------
# metal_eco_final.tcl : spliced ECO layout as the final database
# ----------------------------------------------------------------------------
source [file dirname [info script]]/config.tcl

set spliced_def $::env(ECO_SPLICED_DEF)
set layout_dir  $::env(ECO_LAYOUT_DIR)

set_thread_count $thread_count
read_lef $tech_lef
foreach tag $threshold_tags {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $macro_lef
read_def $spliced_def

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# Every signal net with more than one pin carries wiring.
set block [ord::get_db_block]
set unrouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        puts "unrouted net [$net getName]"
        incr unrouted
    }
}
if {$unrouted} {
    error "$unrouted nets of the spliced layout carry no wiring"
}
puts [format "%-24s %10d" "instances" [llength [$block getInsts]]]
puts [format "%-24s %10d" "nets" [llength [$block getNets]]]

write_db  $layout_dir/6_final.odb
write_def $layout_dir/6_final.def
