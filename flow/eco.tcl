# ------------------------------------------------------------------------------
# eco.tcl     timing repair on the extracted routed layout
# ------------------------------------------------------------------------------

set flow_stage    eco
set flow_previous route
set ::clock_tree_built 1
source [file dirname [info script]]/setup.tcl
source $flow_root/flow/report.tcl

set started [clock milliseconds]
set block [ord::get_db_block]
file mkdir $build_dir/eco
file delete -force $report_dir/eco_drc.rpt

# A scene misses when its slack lies under the repair margin, and a mode when
# any pin breaks a slew, capacitance or fanout limit.
proc eco_misses {} {
    set misses {}
    foreach scene $::scene_names {
        set setup [worst_slack -max -scene $scene]
        set hold  [worst_slack -min -scene $scene]
        if {$setup < $::setup_margin} { lappend misses [format "setup %s %.1f ps" $scene $setup] }
        if {$hold  < $::hold_margin}  { lappend misses [format "hold %s %.1f ps" $scene $hold] }
    }
    foreach mode {func shift} {
        set_mode $mode
        foreach {limit count} [list slew        [sta::max_slew_violation_count] \
                                    capacitance [sta::max_capacitance_violation_count] \
                                    fanout      [sta::max_fanout_violation_count]] {
            if {$count} { lappend misses "$limit $mode $count pins" }
        }
    }
    set_mode func
    return $misses
}

proc eco_cell_count {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] && ![$master isFiller]} { incr count }
    }
    return $count
}

# Pins of a net with the cell and place behind each pin
proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                          [$inst getLocation] [$inst getOrient]]
    }
    return [lsort $pins]
}

# ------------------------------------------------------------------------------
# Extracted timing of the routed layout
# ------------------------------------------------------------------------------

extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/eco/route.spef
read_spef  $build_dir/eco/route.spef

set misses [eco_misses]
foreach miss $misses { puts "eco: miss $miss" }
set cells_before [eco_cell_count]
set rounds   0
set rerouted 0

# ------------------------------------------------------------------------------
# Repair round
# ------------------------------------------------------------------------------

if {[llength $misses]} {
    set rounds 1
    set fillers 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isFiller]} { incr fillers }
    }
    if {$fillers} { remove_fillers }

    set nets_before {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        dict set nets_before [$net getName] [net_signature $net]
    }
    set cells_before_repair {}
    foreach inst [$block getInsts] {
        dict set cells_before_repair [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }

    set_global_routing_layer_adjustment $signal_layers $route_adjustment
    global_route -start_incremental

    if {[lsearch -regexp $misses {^(slew|capacitance|fanout) }] >= 0} { repair_design }

    # Cells stay where they stand, the crowded die is not placed again, and
    # hold is padded only at the ends that miss the margin. Padding in hand as
    # well took 2,869 buffers where the 38 ends that missed took 38.
    repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin \
        -skip_cell_moves -skip_placing_again -hold_missed_only

    # Only new and resized cells move in legalisation.
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before_repair $name]} continue
        if {[dict get $cells_before_repair $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement
    global_connect

    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set name [$net getName]
        if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq [net_signature $net]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        incr rerouted
    }
    puts "eco: [llength $locked] cells locked, $rerouted nets to route again"

    global_route -end_incremental
    detailed_route -output_drc $report_dir/eco_drc.rpt
    check_wiring
} else {
    puts [format "eco: no miss at setup margin %s ps, hold margin %s ps or the limits, route.odb written unchanged" \
              $setup_margin $hold_margin]
    detailed_route -check_only -output_drc $report_dir/eco_drc.rpt
}
if {![file exists $report_dir/eco_drc.rpt]} { error "eco: the router wrote no violation report" }

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

# The database and DEF are written before extraction, which drops the
# router's patches.
write_db  $build_dir/eco.odb
write_def $build_dir/eco.def

if {$rounds} {
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $build_dir/eco/eco.spef
    read_spef  $build_dir/eco/eco.spef
    foreach miss [eco_misses] { puts "eco: still missed $miss" }
}
set cells_added [expr {[eco_cell_count] - $cells_before}]
if {$rounds} { puts "eco: $cells_added cells added, $rerouted nets routed again" }
set checks [route_checks $report_dir/eco_drc.rpt]
stage_report eco [dict merge $checks \
    [dict create eco_rounds $rounds eco_cells_added $cells_added eco_nets_rerouted $rerouted \
         eco_seconds [format %.1f [expr {([clock milliseconds] - $started) / 1000.0}]]]]

# The route check reads the routed stage only, so a round that leaves the
# router's violations or open nets stops here.
foreach figure {router_drc unrouted_nets unconnected_supply} {
    if {[dict get $checks $figure]} { error "eco: $figure [dict get $checks $figure]" }
}
