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

# The trunk of a tree: the cells from its port to the first that drives more
# than one cell, which every register of the clock sits behind.
proc clock_trunk {clock} {
    set trunk {}
    set net [[[ord::get_db_block] findBTerm $clock] getNet]
    while {$net ne "NULL"} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
        }
        if {[llength $loads] != 1} break
        set inst [lindex $loads 0]
        if {[[$inst getMaster] getName] ni $::clock_trim_cells} break
        lappend trunk $inst
        set net [[$inst findITerm Y] getNet]
    }
    return $trunk
}

proc inst_pin {inst pin} { return "[string map {\\ {}} [$inst getName]]/$pin" }

# Distance of each tree's mean register arrival from its target, by clock and
# scene. A trunk change moves every register alike, so the mean is the
# measured one moved by the change at the trunk's last cell.
proc insertion_errors {} {
    set errors {}
    dict for {clock targets} $::clock_insertion_target {
        dict for {scene target} $targets {
            set end [pin_clock_arrival [dict get $::trunk_ends $clock] $clock $scene]
            set mean [expr {[dict get $::base_means $clock $scene] + $end - [dict get $::base_means $clock end_$scene]}]
            dict set errors $clock $scene [expr {$mean - $target}]
        }
    }
    return $errors
}

proc insertion_cost {errors} {
    set cost 0.0
    dict for {clock scenes} $errors {
        dict for {scene error} $scenes { set cost [expr {$cost + $error * $error}] }
    }
    return $cost
}

proc insertion_worst {errors} {
    set worst 0.0
    dict for {clock scenes} $errors {
        dict for {scene error} $scenes { set worst [expr {max($worst, abs($error))}] }
    }
    return $worst
}

set insertion_misses {}
set trunk_ends {}
set base_means {}
dict for {clock targets} $clock_insertion_target {
    set trunk [clock_trunk $clock]
    if {![llength $trunk]} { error "eco: $clock has no trunk to trim" }
    set end [inst_pin [lindex $trunk end] Y]
    dict set trunk_ends $clock $end
    dict for {scene target} $targets {
        set mean [mean_clock_arrival $clock $scene]
        dict set base_means $clock $scene $mean
        dict set base_means $clock end_$scene [pin_clock_arrival $end $clock $scene]
        puts [format "eco: %s at %s, mean register arrival %.1f ps against %.1f ps" $clock $scene $mean $target]
        if {abs($mean - $target) > $clock_insertion_tolerance} {
            lappend insertion_misses [format "insertion %s %s %+.1f ps" $clock $scene [expr {$mean - $target}]]
        }
    }
}

set misses [concat [eco_misses] $insertion_misses]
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

    # A tree late by more than half a trunk buffer loses the delay buffers
    # ahead of its root, and one early by as much gains buffers at its port.
    # Trunk cells then take, one change at a time, the sizes that bring the
    # means nearest their targets at both scenes.
    if {[llength $insertion_misses]} {
        dict for {clock targets} $clock_insertion_target {
            for {set step 0} {$step < 8} {incr step} {
                set late [dict get [insertion_errors] $clock func_slow]
                set trunk [clock_trunk $clock]
                set pads [lsearch -all -inline -regexp [lmap inst $trunk { $inst getName }] {_(delay|trim)\d+$}]
                if {$late > 0 && [llength $pads]} {
                    set pad [$block findInst [lindex $pads 0]]
                    set delay [expr {[pin_clock_arrival [inst_pin $pad Y] $clock func_slow] -
                                     [pin_clock_arrival [inst_pin $pad A] $clock func_slow]}]
                    if {$late < $delay / 2} break
                    puts [format "eco: %s trunk cell %s taken out, %.1f ps late" $clock [$pad getName] $late]
                    remove_buffers [list [string map {\\ {}} [$pad getName]]]
                } elseif {$late < 0} {
                    set port_net [[[$block findBTerm $clock] getNet] getName]
                    set pad [insert_buffer -buffer_cell $clock_balance_buffer -net [get_nets $port_net] \
                                 -buffer_name ${clock}_trim -net_name ${clock}_trim]
                    set delay [expr {[dict get [insertion_errors] $clock func_slow] - $late}]
                    if {-$late < $delay / 2} {
                        remove_buffers [list [get_full_name $pad]]
                        break
                    }
                    puts [format "eco: %s trunk cell %s put in, %.1f ps early" $clock [get_full_name $pad] [expr {-$late}]]
                } else {
                    break
                }
            }
        }

        set errors [insertion_errors]
        for {set step 0} {$step < 24 && [insertion_worst $errors] > $clock_insertion_tolerance / 2} {incr step} {
            set best {}
            set best_cost [insertion_cost $errors]
            dict for {clock targets} $clock_insertion_target {
                foreach inst [clock_trunk $clock] {
                    set name [string map {\\ {}} [$inst getName]]
                    set master [[$inst getMaster] getName]
                    foreach cell $clock_trim_cells {
                        if {$cell eq $master} continue
                        replace_cell $name $cell
                        set cost [insertion_cost [insertion_errors]]
                        if {$cost < $best_cost - 0.01} { set best [list $name $cell]; set best_cost $cost }
                    }
                    replace_cell $name $master
                }
            }
            if {![llength $best]} break
            lassign $best name cell
            replace_cell $name $cell
            set errors [insertion_errors]
            puts [format "eco: trunk cell %s now %s, insertion off by %.1f ps at worst" $name $cell [insertion_worst $errors]]
        }
    }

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
    dict for {clock targets} $clock_insertion_target {
        dict for {scene target} $targets {
            set mean [mean_clock_arrival $clock $scene]
            puts [format "eco: %s at %s, mean register arrival now %.1f ps against %.1f ps" $clock $scene $mean $target]
            if {abs($mean - $target) > $clock_insertion_tolerance} {
                puts [format "eco: still missed insertion %s %s %+.1f ps" $clock $scene [expr {$mean - $target}]]
            }
        }
    }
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
