# ----------------------------------------------------------------------------
# metal_eco_route.tcl : changed nets of a metal-only ECO, routed alone
# ----------------------------------------------------------------------------
source [file dirname [info script]]/config.tcl

# Inputs
foreach name {ECO_SCRATCH_DEF ECO_ROUTED_DEF ECO_REPORT_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "metal_eco_route: $name is not set"
    }
}
set scratch_def $::env(ECO_SCRATCH_DEF)
set routed_def  $::env(ECO_ROUTED_DEF)
set report_dir  $::env(ECO_REPORT_DIR)
file mkdir $report_dir

# The route repeats exactly only at the same thread count.
set_thread_count 4

# ----------------------------------------------------------------------------
# Scratch design
# ----------------------------------------------------------------------------
# Every net but the changed ones comes in as special wiring, which neither
# router moves. The session starts from a DEF: made special inside a routed
# database, the nets crash it.
read_lef $tech_lef
foreach tag $threshold_tags {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $macro_lef
read_def $scratch_def

# Nets to route
set block   [ord::get_db_block]
set changed {}
set held    0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        incr held
        continue
    }
    if {[$net getWire] ne "NULL"} {
        error "metal_eco_route: net [$net getName] is already routed"
    }
    lappend changed $net
}
if {![llength $changed]} {
    error "metal_eco_route: $scratch_def holds no net to route"
}
set cell_count [llength [$block getInsts]]

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
# V5 and above are frozen masks.
set eco_top_layer M5
set_routing_layers \
    -signal $bottom_route_layer-$eco_top_layer \
    -clock  $bottom_route_layer-$eco_top_layer

global_route \
    -congestion_report_file $report_dir/metal_eco_congestion.rpt \
    -verbose

# Antennas are cured by metal bridges only, since diodes would be new cells.
detailed_route \
    -output_drc           $report_dir/metal_eco_drc.rpt \
    -bottom_routing_layer $bottom_route_layer \
    -top_routing_layer    $eco_top_layer \
    -bridge_antennas \
    -no_timing \
    -verbose              1

# Violations left
detailed_route -check_only -output_drc $report_dir/metal_eco_drc_check.rpt
set stream [open $report_dir/metal_eco_drc_check.rpt]
set violations [regexp -all -line {^\s*violation type} [read $stream]]
close $stream

# Antennas
set antenna_violations [check_antennas -report_file $report_dir/metal_eco_antenna.rpt]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
# Diodes or repeaters would be base-layer changes.
set cells_added [expr {[llength [$block getInsts]] - $cell_count}]

# Length, vias and layers per net
set top_level [[[ord::get_db_tech] findLayer $eco_top_layer] getRoutingLevel]
set shape     [odb::dbShape]
set shapes    [odb::dbWireShapeItr]
set lines     [list [format "%-48s %5s %12s %6s  %s" net pins "wire (um)" vias layers]]
set unrouted  0
set loadless  0
set too_high  0
foreach net $changed {
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    set wire [$net getWire]
    if {$wire eq "NULL" && $pins < 2} {
        # A net that the change leaves with its driver alone loses its wire.
        incr loadless
        lappend lines [format "%-48s %5d %12s %6s  %s" [$net getName] $pins - - "no load"]
        continue
    }
    if {$wire eq "NULL"} {
        incr unrouted
        lappend lines [format "%-48s %5d %12s %6s  %s" [$net getName] $pins - - unrouted]
        continue
    }
    set layers [dict create]
    set vias 0
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            incr vias
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            dict set layers [[$via getBottomLayer] getName] 1
            set layer [$via getTopLayer]
        } else {
            set layer [$shape getTechLayer]
        }
        dict set layers [$layer getName] 1
        if {[$layer getRoutingLevel] > $top_level} {
            incr too_high
        }
    }
    lappend lines [format "%-48s %5d %12.3f %6d  %s" [$net getName] $pins \
        [expr {[$wire getLength] / double([$block getDefUnits])}] $vias [lsort [dict keys $layers]]]
}

# Summary
lappend lines ""
lappend lines [format "%-24s %10d" "nets held" $held]
lappend lines [format "%-24s %10d" "nets routed" [expr {[llength $changed] - $unrouted - $loadless}]]
lappend lines [format "%-24s %10d" "nets unrouted" $unrouted]
lappend lines [format "%-24s %10d" "nets without load" $loadless]
lappend lines [format "%-24s %10d" "cells added" $cells_added]
lappend lines [format "%-24s %10d" "shapes above $eco_top_layer" $too_high]
lappend lines [format "%-24s %10d" "router violations" $violations]
lappend lines [format "%-24s %10d" "antenna violations" $antenna_violations]

set report [open $report_dir/metal_eco_route.rpt w]
foreach line $lines {
    puts $line
    puts $report $line
}
close $report

if {$unrouted || $cells_added || $too_high || $violations || $antenna_violations} {
    error "metal_eco_route: $unrouted nets unrouted, $cells_added cells added, $too_high shapes above\
        $eco_top_layer, $violations router and $antenna_violations antenna violations"
}

write_def $routed_def
