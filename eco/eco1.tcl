# ------------------------------------------------------------------------------
# eco1.tcl     functional ECO of the loss flag on the routed layout
# ------------------------------------------------------------------------------

set flow_stage eco1
set ::clock_tree_built 1
set eco_root [file normalize [file dirname [info script]]/..]

# Start and output folder
if {![info exists ::env(FLOW_DIR)] || $::env(FLOW_DIR) eq ""} { set ::env(FLOW_DIR) $eco_root/build/eco1 }
set eco_start $eco_root/build/flow/final.odb
if {[info exists ::env(ECO_START)] && $::env(ECO_START) ne ""} { set eco_start $::env(ECO_START) }
set eco_start [file normalize $eco_start]
if {![file exists $eco_start]} { error "eco1: no start database $eco_start" }
if {[file normalize $::env(FLOW_DIR)/final.odb] eq $eco_start} {
    error "eco1: the output folder holds the start database $eco_start"
}

# setup.tcl reads $build_dir/$flow_previous.odb, so the start is linked in
# there. The start itself is only ever read.
file mkdir $::env(FLOW_DIR)
file delete $::env(FLOW_DIR)/eco1_start.odb
file link -symbolic $::env(FLOW_DIR)/eco1_start.odb $eco_start
set flow_previous eco1_start
source $eco_root/flow/setup.tcl
source $flow_root/flow/report.tcl
source $flow_root/flow/scan.tcl

set started [clock milliseconds]
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $build_dir/eco1 $build_dir/final
file delete -force $report_dir/eco1_drc.rpt

set eco_netlist  [setting_from_env ECO_NETLIST $build_dir/synth/$design.v]
set eco_register u_report_queue.frame_lost

# A cone input may read a buffered copy of a register output (same polarity,
# through buffers and inverters only) whose driver stands within this many um
# of the patched register, in place of the register itself.
set copy_reach 15.0

# ------------------------------------------------------------------------------
# Procedures
# ------------------------------------------------------------------------------

# Names of the netlist carry no escapes, those of the database may
proc eco_inst {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $name]] }
    if {$inst eq "NULL"} { error "eco1: no instance $name in the layout" }
    return $inst
}

proc eco_plain {name} { return [string map {\\ {}} $name] }

proc eco_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return "NULL"
}

proc eco_distance {inst} {
    lassign [$inst getLocation] x y
    lassign $::anchor ax ay
    return [expr {(abs($x - $ax) + abs($y - $ay)) / double($::dbu)}]
}

# Nets that carry a leaf net through buffers and inverters, with polarity.
# Hold delay cells are not followed.
proc eco_copies {leaf} {
    set found [list $leaf 0]
    set queue [list $leaf 0]
    set seen [dict create [$leaf getName] 1]
    while {[llength $queue]} {
        set queue [lassign $queue net polarity]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[[$iterm getInst] getMaster] getName]
            if {![regexp {^(BUF|INV)x} $master -> kind]} continue
            set output [[$iterm getInst] getFirstOutput]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
            set next [$output getNet]
            if {[dict exists $seen [$next getName]]} continue
            dict set seen [$next getName] 1
            set next_polarity [expr {$kind eq "INV" ? 1 - $polarity : $polarity}]
            lappend found $next $next_polarity
            lappend queue $next $next_polarity
        }
    }
    return $found
}

# Nearest copy of the wanted polarity within reach; the leaf itself is always
# taken for polarity 0. Empty where none qualifies.
proc eco_nearest_copy {leaf polarity} {
    set best ""
    set best_distance 1e9
    foreach {net net_polarity} [eco_copies $leaf] {
        if {$net_polarity != $polarity} continue
        set driver [eco_driver $net]
        if {$driver eq "NULL"} {
            set distance [expr {$net eq $leaf ? 1e8 : 1e9}]
        } else {
            set distance [eco_distance [$driver getInst]]
        }
        if {$distance > $::copy_reach && !($net eq $leaf && $polarity == 0)} continue
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}

proc eco_family {master} {
    if {![regexp {^([A-Z0-9]+?)x(p?\d+)} $master -> family]} { return $master }
    return $family
}

# Key under which two cells of one family with these input nets give the same
# function: inputs of AND, OR and XOR gates commute, and so do the pins of a
# group and the groups themselves in AO and OA gates, which are two-level
# logic over their letter groups.
proc eco_cell_key {family pins} {
    if {[regexp {^(AND|OR|NAND|NOR|XOR|XNOR)\d+$} $family]} {
        return [list $family [lsort [dict values $pins]]]
    }
    if {[regexp {^(AO|OA|AOI|OAI)\d+$} $family]} {
        set groups {}
        dict for {pin net} $pins { dict lappend groups [string index $pin 0] $net }
        return [list $family [lsort [lmap group [dict values $groups] { lsort $group }]]]
    }
    return [list $family [lsort -stride 2 -index 0 $pins]]
}

proc eco_input_pins {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        dict set pins [[$iterm getMTerm] getName] [[$iterm getNet] getName]
    }
    return $pins
}

proc eco_touch {net} {
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set ::touched [$net getName] 1 }
}

# Removes the driver of a net that nothing reads any more, and then the
# drivers of its inputs that this leaves unread. Registers and macros stay.
proc eco_sweep {net} {
    if {[llength [$net getBTerms]]} return
    set driver "NULL"
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} {
        odb::dbNet_destroy $net
        return
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential]} return
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [[$iterm getNet] getName] }
    }
    dict unset ::touched [$net getName]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net

    # An input net can be swept on the way through another, so each is found
    # again by name.
    foreach name [lsort -unique $inputs] {
        set input [[ord::get_db_block] findNet $name]
        if {$input eq "NULL"} continue
        eco_touch $input
        eco_sweep $input
    }
}

# ------------------------------------------------------------------------------
# Cone of the patched netlist
# ------------------------------------------------------------------------------

set cone_file $build_dir/eco1/cone.txt
set command [list [setting_from_env PYTHON python3] $flow_root/scripts/eco_cone.py \
                 --netlist $eco_netlist --out $cone_file]
foreach lib [lsort -unique [concat $corner_libs(slow) $macro_libs]] { lappend command --liberty $lib }
lappend command --register $eco_register
exec {*}$command >@ stdout 2>@ stderr

set cone_lines {}
set file [open $cone_file]
foreach line [split [read $file] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lappend cone_lines [regexp -all -inline {\S+} $line]
}
close $file
puts "eco1: [llength $cone_lines] lines of cone from $eco_netlist"

# ------------------------------------------------------------------------------
# State of the start
# ------------------------------------------------------------------------------

set cells_before {}
set fillers_before {}
foreach inst [$block getInsts] {
    set record [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[[$inst getMaster] isFiller]} {
        dict set fillers_before [$inst getName] $record
    } else {
        dict set cells_before [$inst getName] $record
    }
}

set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -start_incremental

# ------------------------------------------------------------------------------
# Cone in the layout
# ------------------------------------------------------------------------------

# Each cone net of the patched netlist is mapped to a net of the layout: a
# register output or port by name, a copy of one by eco_nearest_copy, a gate
# whose family and inputs equal those of a layout cell to that cell's output,
# and any other gate to a new cell of the netlist's master.
set touched  [dict create]
set mapped   [dict create]
set copies   [dict create]
set added    {}
set matched  {}
set copied   {}
set target   {}
foreach fields $cone_lines {
    set fields [lassign $fields kind]
    switch -- $kind {
        target {
            if {[llength $target]} { error "eco1: the cone file holds more than one register" }
            lassign $fields name pin net
            set target [list [eco_inst $name] $pin $net]
            set anchor [[lindex $target 0] getLocation]
        }
        register {
            lassign $fields net name pin
            set iterm [[eco_inst $name] findITerm $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco1: $name/$pin has no net" }
            dict set copies $net [list [$iterm getNet] 0]
            dict set mapped $net [eco_nearest_copy [$iterm getNet] 0]
            lappend copied $net
        }
        port {
            lassign $fields net name
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "eco1: no port net $name" }
            dict set copies $net [list [$bterm getNet] 0]
            dict set mapped $net [eco_nearest_copy [$bterm getNet] 0]
            lappend copied $net
        }
        copy {
            lassign $fields net leaf polarity
            dict set copies $net [list [lindex [dict get $copies $leaf] 0] $polarity]
        }
        cell {
            set fields [lassign $fields name master_name]
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} { error "eco1: no master $master_name" }
            set inputs {}
            set output ""
            foreach {pin net} $fields {
                set mterm [$master findMTerm $pin]
                if {$mterm eq "NULL"} { error "eco1: $master_name has no pin $pin" }
                if {[$mterm getIoType] eq "OUTPUT"} {
                    set output [list $pin $net]
                } else {
                    if {![dict exists $mapped $net]} { error "eco1: cone net $net of $name comes before its driver" }
                    dict set inputs $pin [dict get $mapped $net]
                }
            }
            lassign $output output_pin output_net

            if {[dict exists $copies $output_net]} {
                set copy [eco_nearest_copy {*}[dict get $copies $output_net]]
                if {$copy ne ""} {
                    dict set mapped $output_net $copy
                    lappend copied $output_net
                    continue
                }
            }

            set family [eco_family $master_name]
            set key [eco_cell_key $family [dict map {pin net} $inputs { $net getName }]]
            set twin ""
            if {[dict size $inputs]} {
                foreach iterm [[lindex [dict values $inputs] 0] getITerms] {
                    if {![$iterm isInputSignal]} continue
                    set other [$iterm getInst]
                    set other_master [[$other getMaster] getName]
                    if {[eco_family $other_master] ne $family} continue
                    if {[eco_cell_key $family [eco_input_pins $other]] ne $key} continue
                    set other_output [$other getFirstOutput]
                    if {$other_output eq "NULL" || [$other_output getNet] eq "NULL"} continue
                    set twin $other
                    break
                }
            }
            if {$twin ne ""} {
                dict set mapped $output_net [[$twin getFirstOutput] getNet]
                lappend matched [list $name [eco_plain [$twin getName]]]
                continue
            }

            set inst_name eco1_$name
            set net_name  eco1_$output_net
            if {[$block findInst $inst_name] ne "NULL" || [$block findNet $net_name] ne "NULL"} {
                error "eco1: $inst_name or $net_name is in the layout already"
            }
            set inst [odb::dbInst_create $block $master $inst_name]
            $inst setLocation {*}$anchor
            $inst setPlacementStatus PLACED
            dict for {pin net} $inputs {
                [$inst findITerm $pin] connect $net
                eco_touch $net
            }
            set net [odb::dbNet_create $block $net_name]
            [$inst findITerm $output_pin] connect $net
            eco_touch $net
            dict set mapped $output_net $net
            lappend added $inst
        }
        default { error "eco1: cone line of kind $kind" }
    }
}
foreach net $copied {
    lassign [dict get $copies $net] leaf polarity
    set layout_net [dict get $mapped $net]
    set driver [eco_driver $layout_net]
    puts [format "eco1: cone net %-12s reads %-12s (%s of %s, driver %.2f um from the register)" \
              $net [$layout_net getName] [expr {$polarity ? "inverse" : "copy"}] [$leaf getName] \
              [expr {$driver eq "NULL" ? -1 : [eco_distance [$driver getInst]]}]]
}
foreach pair $matched { puts "eco1: cone cell [lindex $pair 0] is layout cell [lindex $pair 1]" }

# New cone on the register input, and the old cone swept
lassign $target target_inst target_pin target_net
set target_name [eco_plain [$target_inst getName]]/$target_pin
set iterm [$target_inst findITerm $target_pin]
set old [$iterm getNet]
set new [dict get $mapped $target_net]
if {$old eq $new} {
    puts "eco1: $target_name already reads the patched function"
} else {
    puts "eco1: $target_name moves from [$old getName] to [$new getName]"
    $iterm disconnect
    $iterm connect $new
    eco_touch $new
    eco_touch $old
    eco_sweep $old
}

# ------------------------------------------------------------------------------
# Placement of the new cells
# ------------------------------------------------------------------------------

# Fillers are taken out of a square around the patched register that grows
# until its free area is four times that of the new cells.
set new_area 0
foreach inst $added {
    set master [$inst getMaster]
    set new_area [expr {$new_area + [$master getWidth] * double([$master getHeight])}]
}
set window_fillers {}
if {[llength $added]} {
    lassign $anchor anchor_x anchor_y
    for {set half $dbu} {1} {set half [expr {$half * 2}]} {
        set window [list [expr {$anchor_x - $half}] [expr {$anchor_y - $half}] \
                         [expr {$anchor_x + $half}] [expr {$anchor_y + $half}]]
        set window_fillers {}
        set free 0
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isFiller]} continue
            set box [$inst getBBox]
            if {[$box xMax] <= [lindex $window 0] || [$box xMin] >= [lindex $window 2] ||
                [$box yMax] <= [lindex $window 1] || [$box yMin] >= [lindex $window 3]} continue
            lappend window_fillers $inst
            set free [expr {$free + [$box getDX] * double([$box getDY])}]
        }
        if {$free >= 4 * $new_area} break
        if {$half >= 32 * $dbu} { error "eco1: [expr {$free / $dbu / $dbu}] um2 free within 32 um" }
    }
    set window_fillers [lmap inst $window_fillers {
        set record [list [$inst getName] [[$inst getMaster] getName] [$inst getOrient] [$inst getLocation] \
                        [$inst getPlacementStatus] [[$inst getBBox] xMin] [[$inst getBBox] yMin] \
                        [[$inst getBBox] xMax] [[$inst getBBox] yMax]]
        odb::dbInst_destroy $inst
        set record
    }]
    puts [format "eco1: %d fillers taken out within %.2f um of the register, %.2f um2 free for %.2f um2 of cells" \
              [llength $window_fillers] [expr {$half / double($dbu)}] \
              [expr {$free / $dbu / $dbu}] [expr {$new_area / $dbu / $dbu}]]

    # Only the new cells move in legalisation.
    set locked {}
    foreach inst [$block getInsts] {
        if {[lsearch -exact $added $inst] >= 0} continue
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement
    foreach inst $added {
        puts [format "eco1: added %-26s %-22s at %.3f %.3f, %.2f um from the register" \
                  [$inst getName] [[$inst getMaster] getName] \
                  {*}[lmap value [$inst getLocation] { expr {$value / double($dbu)} }] [eco_distance $inst]]
    }
}
global_connect

# ------------------------------------------------------------------------------
# Routing of the changed nets
# ------------------------------------------------------------------------------

set rerouted {}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    lappend rerouted $name
}
puts "eco1: [llength $rerouted] nets to route again: [lsort $rerouted]"

global_route -end_incremental
detailed_route -output_drc $report_dir/eco1_drc.rpt
check_wiring
if {![file exists $report_dir/eco1_drc.rpt]} { error "eco1: the router wrote no violation report" }

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

# Fillers that no new cell overlaps go back as they were, so that only the
# overlapped ones count as removed. The rest of the window is filled anew.
set restored 0
foreach record $window_fillers {
    lassign $record name master_name orient location status x_min y_min x_max y_max
    set overlapped 0
    foreach inst $added {
        set box [$inst getBBox]
        if {[$box xMin] < $x_max && $x_min < [$box xMax] && [$box yMin] < $y_max && $y_min < [$box yMax]} {
            set overlapped 1
            break
        }
    }
    if {$overlapped} continue
    set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus $status
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
        error "eco1: filler $name did not go back to $location $orient"
    }
    incr restored
}
puts "eco1: $restored of [llength $window_fillers] fillers put back"

filler_placement -prefix ECO1_FILLER_ $filler_cells
global_connect
check_placement

# ------------------------------------------------------------------------------
# Cell changes
# ------------------------------------------------------------------------------

# Against the start: cells added (by the cone or the router), removed, resized
# and moved, and fillers added.
set cells_added {}
set fillers_added {}
set resized {}
set moved {}
set present {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isFiller]} {
        if {![dict exists $fillers_before $name]} { lappend fillers_added [list [eco_plain $name] $master] }
        continue
    }
    dict set present $name 1
    if {![dict exists $cells_before $name]} {
        lappend cells_added [list [eco_plain $name] $master]
        continue
    }
    lassign [dict get $cells_before $name] old_master old_location old_orient
    if {$master ne $old_master} { lappend resized [list [eco_plain $name] $old_master $master] }
    if {[$inst getLocation] ne $old_location || [$inst getOrient] ne $old_orient} {
        lappend moved [eco_plain $name]
    }
}
set cells_removed {}
dict for {name record} $cells_before {
    if {![dict exists $present $name]} { lappend cells_removed [list [eco_plain $name] [lindex $record 0]] }
}
set removed_fillers {}
dict for {name record} $fillers_before {
    if {[$block findInst $name] eq "NULL"} { lappend removed_fillers [list [eco_plain $name] [lindex $record 0]] }
}

# Sign-off's frozen check names every removed start cell, so the list is kept.
set out [open $build_dir/eco1_cells.txt w]
puts $out "# cells of the ECO against [file tail $eco_start]: kind name master"
foreach {kind records} [list added $cells_added removed_cone $cells_removed removed_filler $removed_fillers \
                            added_filler $fillers_added] {
    foreach record $records { puts $out "$kind [join $record { }]" }
}
foreach record $resized { puts $out "resized [join $record { }]" }
foreach name $moved { puts $out "moved $name" }
close $out

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

# The database and DEF are written before extraction, which drops the
# router's patches.
write_db      $build_dir/final.odb
write_def     $build_dir/final/$design.def
write_verilog $build_dir/final/$design.v
scan_write_chains $build_dir/scan_chains.txt

extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/final/$design.spef
read_spef  $build_dir/final/$design.spef

set checks [route_checks $report_dir/eco1_drc.rpt]
stage_report eco1 [dict merge $checks [dict create \
    eco1_cells_added     [llength $cells_added] \
    eco1_cells_removed   [llength $cells_removed] \
    eco1_cells_resized   [llength $resized] \
    eco1_cells_moved     [llength $moved] \
    eco1_cells_matched   [llength $matched] \
    eco1_fillers_removed [llength $removed_fillers] \
    eco1_fillers_added   [llength $fillers_added] \
    eco1_nets_rerouted   [llength $rerouted] \
    eco1_seconds         [format %.1f [expr {([clock milliseconds] - $started) / 1000.0}]]]]
clock_report eco1

# Paths into the patched register
foreach scene {func_slow func_fast} {
    tee -file $report_dir/eco1.timing -append \
        [list report_checks -to [get_pins $target_name] -path_delay min_max -scene $scene \
             -fields {slew capacitance fanout}]
}

foreach {kind records} [list added $cells_added removed $cells_removed resized $resized] {
    foreach record $records { puts "eco1: $kind [join $record { }]" }
}
foreach figure {router_drc unrouted_nets unconnected_supply} {
    if {[dict get $checks $figure]} { error "eco1: $figure [dict get $checks $figure]" }
}
