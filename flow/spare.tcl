# ------------------------------------------------------------------------------
# spare.tcl     spare-cell clusters by floorplan region
# ------------------------------------------------------------------------------

proc spare_um {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }

proc spare_centre {inst} {
    set box [$inst getBBox]
    return [list [spare_um [expr {([$box xMin] + [$box xMax]) / 2}]] [spare_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# ------------------------------------------------------------------------------
# Regions
# ------------------------------------------------------------------------------

# A region is a column of the floorplan plan cut into the south strip, the
# band of the macro stacks and the north strip, as {name x0 x1 y0 y1} in um.
proc spare_regions {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set low 1e9
    set high -1e9
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set low  [expr {min($low, [spare_um [$box yMin]])}]
        set high [expr {max($high, [spare_um [$box yMax]])}]
    }
    if {$low > $high} { error "spare: no macros to cut the regions at" }
    set bands [list s [spare_um [$core yMin]] $low m $low $high n $high [spare_um [$core yMax]]]

    set regions {}
    set plan [open $::build_dir/floorplan_plan.txt]
    foreach line [split [read $plan] \n] {
        if {[lindex $line 0] ne "column"} continue
        lassign $line - column kind x0 x1
        set stem [string tolower [regsub -all {[^A-Za-z0-9]+} $column _]]
        foreach {band y0 y1} $bands {
            if {$kind eq "macro" && $band eq "m"} continue
            lappend regions [list ${stem}_$band $x0 $x1 $y0 $y1]
        }
    }
    close $plan
    if {![llength $regions]} { error "spare: the floorplan plan has no columns" }
    return $regions
}

# Global placement can leave a cell partly over a macro, so a point takes the
# nearest region.
proc spare_region_at {regions x y} {
    set best ""
    set best_distance 1e9
    foreach region $regions {
        lassign $region name x0 x1 y0 y1
        set distance [expr {max(0.0, $x0 - $x, $x - $x1) + max(0.0, $y0 - $y, $y - $y1)}]
        if {$distance < $best_distance} { set best $name; set best_distance $distance }
    }
    return $best
}

# ------------------------------------------------------------------------------
# Cluster sites
# ------------------------------------------------------------------------------

proc spare_control_pattern {} {
    return "^(?:[join $::spare_control_units |])\\."
}

# Registers as {name x y control}, at the centres of their cells
proc spare_registers {} {
    set pattern [spare_control_pattern]
    set registers {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set name [string map {\\ {}} [$inst getName]]
        if {[string match spare_* $name]} continue
        lassign [spare_centre $inst] x y
        lappend registers [list $name $x $y [regexp $pattern $name]]
    }
    return $registers
}

# Sites are chosen among the registers. Control registers come first: while
# one lies beyond the reach of every site, the farthest gets a site at the
# register nearest the mean of the uncovered control registers within reach
# of it, which covers it too. The remaining clusters go the same way to the
# register farthest from every site, with the registers within half that
# distance, so that they spread over the placed logic.
proc spare_sites {registers wanted reach} {
    set count [llength $registers]
    set xs {}
    set ys {}
    set control {}
    foreach register $registers {
        lassign $register - x y is_control
        lappend xs $x
        lappend ys $y
        if {$is_control} { lappend control [expr {[llength $xs] - 1}] }
    }
    set all {}
    for {set i 0} {$i < $count} {incr i} { lappend all $i }
    set nearest [lrepeat $count 1e9]
    set sites {}

    foreach phase {control fill} {
        set candidates [expr {$phase eq "control" ? $control : $all}]
        while {1} {
            set far -1
            set distance -1.0
            foreach i $candidates {
                if {[lindex $nearest $i] > $distance} { set distance [lindex $nearest $i]; set far $i }
            }
            if {$far < 0} break
            if {$phase eq "control"} {
                if {$distance <= $reach} break
                set radius $reach
            } else {
                if {[llength $sites] >= $wanted || $distance <= 0} break
                set radius [expr {$distance / 2}]
            }
            set far_x [lindex $xs $far]
            set far_y [lindex $ys $far]
            set members {}
            set sum_x 0.0
            set sum_y 0.0
            foreach i $candidates {
                if {$phase eq "control" && [lindex $nearest $i] <= $reach} continue
                set x [lindex $xs $i]
                set y [lindex $ys $i]
                if {abs($x - $far_x) + abs($y - $far_y) > $radius} continue
                lappend members $i
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
            }
            set mean_x [expr {$sum_x / [llength $members]}]
            set mean_y [expr {$sum_y / [llength $members]}]
            set site $far
            set best 1e9
            foreach i $members {
                set offset [expr {abs([lindex $xs $i] - $mean_x) + abs([lindex $ys $i] - $mean_y)}]
                if {$offset < $best} { set best $offset; set site $i }
            }
            set site_x [lindex $xs $site]
            set site_y [lindex $ys $site]
            lappend sites [list $site_x $site_y]
            for {set i 0} {$i < $count} {incr i} {
                set distance [expr {abs([lindex $xs $i] - $site_x) + abs([lindex $ys $i] - $site_y)}]
                if {$distance < [lindex $nearest $i]} { lset nearest $i $distance }
            }
            if {[llength $sites] > 4 * $wanted} { error "spare: the control registers need over [llength $sites] clusters" }
        }
        if {$phase eq "control"} { set control_sites [llength $sites] }
    }
    puts "spare: $control_sites clusters for the control registers, [expr {[llength $sites] - $control_sites}] to fill"
    return $sites
}

# ------------------------------------------------------------------------------
# Cells and nets
# ------------------------------------------------------------------------------

proc spare_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
    return $net
}

proc spare_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { error "spare: no master $name" }
    return $master
}

proc spare_input_pins {master} {
    set pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getIoType] eq "INPUT"} { lappend pins [$mterm getName] }
    }
    return $pins
}

# The nearest row to a point, as {x y orient} in database units
proc spare_row_at {x y} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    set best ""
    set best_distance 1e18
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        set distance [expr {max(0, [$box xMin] - $x, $x - [$box xMax]) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best [list [expr {max([$box xMin], min([$box xMax], $x))}] [$box yMin] [$row getOrient]]
        }
    }
    if {$best eq ""} { error "spare: no row at ($x, $y)" }
    return $best
}

# Cells are set side by side on the row under a point, for legalization to
# settle.
proc spare_place_row {insts x y} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set site [expr {round($::site_width * $dbu)}]
    set width 0
    foreach inst $insts { incr width [[$inst getMaster] getWidth] }
    lassign [spare_row_at $x $y] row_x row_y orient
    set cell_x [expr {(round($row_x - $width / 2.0) / $site) * $site}]
    foreach inst $insts {
        $inst setOrient $orient
        $inst setLocation $cell_x $row_y
        $inst setPlacementStatus PLACED
        incr cell_x [[$inst getMaster] getWidth]
    }
}

# The net that is high while the core is in reset
proc spare_reset_net {} {
    set block [ord::get_db_block]
    set found {}
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {![regexp [string map [list NAME $::spare_reset_register] {^NAME(?:\$|_reg$|$)}] $name]} continue
        if {![regexp {^S?DFF?H} [[$inst getMaster] getName]]} continue
        lappend found $inst
    }
    if {[llength $found] != 1} { error "spare: [llength $found] registers named $::spare_reset_register" }
    set iterm [[lindex $found 0] findITerm QN]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "spare: $::spare_reset_register has no QN net" }
    return [$iterm getNet]
}

# ------------------------------------------------------------------------------
# Fabric
# ------------------------------------------------------------------------------

# Clusters go in after the timing-driven placement and before the chains are
# stitched. The flops and clock gates are held only after the clock tree and
# its repair, because the tree builder refuses sinks under dont_touch
# (ODB-0370).
proc spare_insert_fabric {} {
    set block [ord::get_db_block]
    set cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] && ![$master isFiller]} { incr cells }
    }
    set kinds [dict keys $::spare_cells]
    set wanted [expr {round($::spare_share * $cells / [llength $kinds])}]

    set regions [spare_regions]
    set sites [spare_sites [spare_registers] $wanted $::spare_control_reach]

    # The scan enable is taken where the scan flops take it, behind its port
    # buffer.
    set clock [[$block findBTerm clk] getNet]
    set enable "NULL"
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} { set enable [[$inst findITerm SE] getNet]; break }
    }
    set reset [spare_reset_net]
    if {$clock eq "NULL" || $enable eq "NULL"} { error "spare: no clk or scan enable net" }

    set by_region {}
    foreach site [lsort -real -index 1 [lsort -real -index 0 $sites]] {
        dict lappend by_region [spare_region_at $regions {*}$site] $site
    }

    set gate_master [spare_master $::spare_gate_cell]
    set added 0
    dict for {region region_sites} $by_region {
        set gate [odb::dbInst_create $block $gate_master spare_${region}_gate]
        set gated [spare_net spare_${region}_clock]
        [$gate findITerm CLK] connect $clock
        [$gate findITerm ENA] connect $reset
        [$gate findITerm SE] connect $enable
        [$gate findITerm GCLK] connect $gated

        set index 0
        set sum_x 0.0
        set sum_y 0.0
        foreach site $region_sites {
            set prefix spare_${region}_$index
            # The tie's net is not named after the tie, since Yosys, which reads
            # the netlist at sign-off, refuses a net and a cell of one name.
            set tie_net [spare_net ${prefix}_low]
            set insts {}
            dict for {kind cell} $::spare_cells {
                set master [spare_master $cell]
                set inst [odb::dbInst_create $block $master ${prefix}_$kind]
                lappend insts $inst
                if {$kind eq "tie"} {
                    foreach mterm [$master getMTerms] {
                        if {[$mterm getIoType] eq "OUTPUT" && [$mterm getSigType] ni {POWER GROUND}} {
                            [$inst findITerm [$mterm getName]] connect $tie_net
                        }
                    }
                    $inst setDoNotTouch 1
                    continue
                }
                if {$kind eq "flop"} {
                    [$inst findITerm D] connect $tie_net
                    [$inst findITerm SE] connect $enable
                    [$inst findITerm CLK] connect $gated
                    continue
                }
                foreach pin [spare_input_pins $master] { [$inst findITerm $pin] connect $tie_net }
                $inst setDoNotTouch 1
            }
            $tie_net setDoNotTouch 1
            spare_place_row $insts {*}$site
            lassign $site x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr index
            incr added
        }

        # The gate stands at the cluster nearest the middle of its flops.
        set mean_x [expr {$sum_x / $index}]
        set mean_y [expr {$sum_y / $index}]
        set best [lindex $region_sites 0]
        foreach site $region_sites {
            lassign $site x y
            lassign $best best_x best_y
            if {abs($x - $mean_x) + abs($y - $mean_y) < abs($best_x - $mean_x) + abs($best_y - $mean_y)} { set best $site }
        }
        lassign $best x y
        spare_place_row [list $gate] $x [expr {$y + $::row_height}]
    }
    global_connect
    puts "spare: $added clusters of [llength $kinds] cells in [dict size $by_region] regions ($wanted wanted for $cells cells)"
}

# ------------------------------------------------------------------------------
# Holding the fabric
# ------------------------------------------------------------------------------

proc spare_insts {} {
    set insts {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_* [$inst getName]]} { lappend insts $inst }
    }
    return $insts
}

# After legalization every cell of the fabric keeps its place.
proc spare_lock {} {
    foreach inst [spare_insts] { $inst setPlacementStatus LOCKED }
}

# After the clock tree and its repair the flops and gates are held as well,
# once they are seen to keep their cells.
proc spare_hold_clocked {} {
    set held 0
    foreach inst [spare_insts] {
        set name [$inst getName]
        if {![string match *_flop $name] && ![string match *_gate $name]} continue
        set master [[$inst getMaster] getName]
        set wanted [expr {[string match *_gate $name] ? $::spare_gate_cell : [dict get $::spare_cells flop]}]
        if {$master ne $wanted} { error "spare: [$inst getName] is now $master, not $wanted" }
        $inst setDoNotTouch 1
        incr held
    }
    puts "spare: $held spare flops and clock gates under dont_touch"
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

# Clusters as {region index} with the centre of their cells
proc spare_clusters {} {
    set clusters {}
    foreach inst [spare_insts] {
        if {![regexp {^spare_(.+)_(\d+)_[a-z]+$} [$inst getName] -> region index]} continue
        lassign [spare_centre $inst] x y
        dict lappend clusters [list $region $index] [list $x $y]
    }
    set centres {}
    dict for {key points} $clusters {
        set sum_x 0.0
        set sum_y 0.0
        foreach point $points {
            set sum_x [expr {$sum_x + [lindex $point 0]}]
            set sum_y [expr {$sum_y + [lindex $point 1]}]
        }
        dict set centres $key [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
    }
    return $centres
}

# The farthest control register from its nearest cluster, as {distance name}
proc spare_worst_control {centres} {
    set worst {0.0 {}}
    foreach register [spare_registers] {
        lassign $register name x y is_control
        if {!$is_control} continue
        set nearest 1e9
        dict for {key centre} $centres {
            lassign $centre centre_x centre_y
            set nearest [expr {min($nearest, abs($x - $centre_x) + abs($y - $centre_y))}]
        }
        if {$nearest > [lindex $worst 0]} { set worst [list $nearest $name] }
    }
    return $worst
}

# One line a cell: instance, cell, x and y of its origin in um, region
proc spare_write_list {path header} {
    set out [open $path w]
    puts $out "# generated by $header: instance cell x y region"
    set block [ord::get_db_block]
    foreach name [lsort -dictionary [lmap inst [spare_insts] { $inst getName }]] {
        if {![regexp {^spare_(.+)_(\d+)_[a-z]+$} $name -> region]} continue
        set inst [$block findInst $name]
        lassign [$inst getLocation] x y
        puts $out [format "%s %s %.3f %.3f %s" $name [[$inst getMaster] getName] [spare_um $x] [spare_um $y] $region]
    }
    close $out
}

# Clusters by region, the worst control register and the list; the stage
# fails where a control register lies beyond the limit.
proc spare_report {path} {
    set centres [spare_clusters]
    set counts {}
    dict for {key centre} $centres { dict incr counts [lindex $key 0] }
    puts "spare: clusters by region"
    foreach region [lsort -dictionary [dict keys $counts]] {
        puts [format "  %-10s %3d" $region [dict get $counts $region]]
    }
    lassign [spare_worst_control $centres] worst name
    puts [format "spare: %d clusters, worst control register %.1f um from a cluster (%s)" [dict size $centres] $worst $name]
    spare_write_list $path "flow/place.tcl"
    if {$worst > $::spare_control_limit} {
        error [format "spare: %s lies %.1f um from the nearest cluster, over %.1f um" $name $worst $::spare_control_limit]
    }
    return [dict create spare_clusters [dict size $centres] spare_control_worst [format %.1f $worst]]
}
