# ------------------------------------------------------------------------------
# report.tcl     stage figures and timing reports
# ------------------------------------------------------------------------------

# Figures of a stage go to reports/STAGE.figures as name and value, one a line,
# for the run table; the paths behind them go to reports/STAGE.timing.
proc stage_report {stage {extra {}}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    set cells 0
    set slvt 0
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller]} continue
        incr cells
        if {[string match *_SL [$master getName]]} { incr slvt }
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }

    set figures [dict create \
        cells        $cells \
        cell_area    [format %.1f $area] \
        slvt_share   [format %.3f [expr {$cells ? $slvt / double($cells) : 0}]] \
        setup_wns    [format %.1f [worst_slack -max]] \
        setup_tns    [format %.1f [total_negative_slack -max]] \
        hold_wns     [format %.1f [worst_slack -min]] \
        hold_tns     [format %.1f [total_negative_slack -min]]]
    foreach scene $::scene_names {
        dict set figures setup_wns_$scene [format %.1f [worst_slack -max -scene $scene]]
        dict set figures hold_wns_$scene  [format %.1f [worst_slack -min -scene $scene]]
    }
    dict for {name value} $extra { dict set figures $name $value }

    set out [open $::report_dir/$stage.figures w]
    dict for {name value} $figures {
        puts $out [format "%-18s %s" $name $value]
        puts [format "flow: %-8s %-18s %s" $stage $name $value]
    }
    close $out

    set file $::report_dir/$stage.timing
    close [open $file w]
    foreach command {
        {report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout}}
        {report_checks -path_delay min -group_path_count 5}
        {report_check_types -violators}
        {report_design_area}
    } {
        tee -file $file -append -quiet $command
    }
}

# ------------------------------------------------------------------------------
# Clock arrivals
# ------------------------------------------------------------------------------

# Mean of early and late arrival of a clock's rising edge at one pin.
proc pin_clock_arrival {pin clock scene} {
    with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0} { return "" }
    if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} { return "" }
    return [expr {($early + $late) / 2}]
}

# Register latency of each clock, and how far each SRAM group's clock pins lead
# the registers of their clock, at each functional scene.
proc clock_report {stage {sram_clocks {}}} {
    if {![dict size $sram_clocks]} { set sram_clocks [sram_clock_groups] }
    set block [ord::get_db_block]
    set out [open $::report_dir/$stage.clocks w]
    foreach scene {func_slow func_fast} {
        set means {}
        foreach clock {clk axi_clk} {
            set mean [mean_clock_arrival $clock $scene]
            dict set means $clock $mean
            set line [format "%-10s %-8s register mean %7.1f ps" $scene $clock $mean]
            puts $out $line
            puts "flow: $stage $line"
        }
        dict for {net_name insts} $sram_clocks {
            set times {}
            foreach name $insts {
                set time [pin_clock_arrival "[string map {\\ {}} $name]/clk" clk $scene]
                if {$time ne ""} { lappend times $time }
            }
            if {![llength $times]} {
                puts $out [format "%-10s %-44s no arrival at %d SRAM clock pins" $scene $net_name [llength $insts]]
                continue
            }
            set low  [tcl::mathfunc::min {*}$times]
            set high [tcl::mathfunc::max {*}$times]
            set lead [expr {[dict get $means clk] - ($low + $high) / 2}]
            set line [format "%-10s %-44s %2d SRAMs %7.1f to %7.1f ps, lead %6.1f ps" \
                          $scene $net_name [llength $insts] $low $high $lead]
            puts $out $line
            puts "flow: $stage $line"
        }
    }
    close $out
}

# SRAMs grouped by the clock gate that drives them, through their buffers
proc sram_clock_groups {} {
    set groups {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set net [[$inst findITerm clk] getNet]
        set gate ungated
        for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
            }
            if {$driver eq ""} break
            if {[string match ICG* [[$driver getMaster] getName]]} {
                set gate [string map {\\ {}} [$driver getName]]
                break
            }
            set input [$driver findITerm A]
            if {$input eq "NULL"} break
            set net [$input getNet]
        }
        dict lappend groups $gate [$inst getName]
    }
    return $groups
}

# ------------------------------------------------------------------------------
# Layout figures of the routed design
# ------------------------------------------------------------------------------

# Figures that the route check holds to zero: router violations, nets without
# wires, unconstrained endpoints, constraints that match nothing, macros off
# grid, outside the core or overlapping, and supply pins off VDD and VSS.
proc route_checks {drc_report} {
    set block [ord::get_db_block]
    set figures {}

    set violations 0
    if {[file exists $drc_report]} {
        set file [open $drc_report]
        set violations [regexp -all -line {^violation type} [read $file]]
        close $file
    }
    dict set figures router_drc $violations

    set unrouted 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} { incr unrouted }
    }
    dict set figures unrouted_nets $unrouted

    set_mode func
    with_output_to_variable text { check_setup -unconstrained_endpoints }
    set unconstrained 0
    regexp {There (?:are|is) (\d+) unconstrained endpoint} $text -> unconstrained
    dict set figures unconstrained_endpoints $unconstrained
    dict set figures unmatched_constraints $::unmatched_constraints

    set grid [[ord::get_db_tech] getManufacturingGrid]
    set core [$block getCoreArea]
    set boxes {}
    set illegal 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lassign [$inst getOrigin] x y
        if {[$inst getPlacementStatus] ni {FIXED FIRM PLACED LOCKED} || $x % $grid || $y % $grid ||
            [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            incr illegal
            continue
        }
        foreach other $boxes {
            if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] &&
                [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} { incr illegal; break }
        }
        lappend boxes $box
    }
    dict set figures illegal_macros $illegal

    set loose 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getName] ne [expr {$type eq "POWER" ? "VDD" : "VSS"}]} { incr loose }
        }
    }
    dict set figures unconnected_supply $loose
    return $figures
}
