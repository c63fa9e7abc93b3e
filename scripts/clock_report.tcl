# ------------------------------------------------------------------------------
# clock_report.tcl     clock insertion delay, skew and SRAM lead
# ------------------------------------------------------------------------------

set root [file normalize [file dirname [info script]]/..]
source $root/flow/settings.tcl

set failures {}
proc fail {message} {
    lappend ::failures $message
    puts "clock_report: $message"
}

foreach name {CLOCK_MODE CLOCK_CORNER CLOCK_SDC CLOCK_DEF CLOCK_SPEF CLOCK_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "clock_report: FAIL, $name is not set"
        exit 1
    }
}
set mode   $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
set report $::env(CLOCK_REPORT)
foreach name {CLOCK_SDC CLOCK_DEF CLOCK_SPEF} {
    if {![file readable $::env($name)]} {
        puts "clock_report: FAIL, $name $::env($name) cannot be read"
        exit 1
    }
}

# ------------------------------------------------------------------------------
# Reference insertion
# ------------------------------------------------------------------------------

# A layout that must stand in for another is held to the mean register arrival
# of its clock report, of the same mode and corner, within the tolerance.
set reference [setting_from_env CLOCK_REFERENCE ""]
set tolerance [setting_from_env CLOCK_TOLERANCE 10]
set reference_means [dict create]
if {$reference ne ""} {
    if {![string is double -strict $tolerance] || $tolerance < 0} {
        puts "clock_report: FAIL, CLOCK_TOLERANCE '$tolerance' is no time in ps"
        exit 1
    }
    if {![file readable $reference]} {
        puts "clock_report: FAIL, CLOCK_REFERENCE $reference cannot be read"
        exit 1
    }
    set file [open $reference]
    set reference_lines [split [read $file] \n]
    close $file
    if {[lindex $reference_lines 0] ne "Clock report, mode $mode, corner $corner"} {
        puts "clock_report: FAIL, $reference is no clock report of mode $mode at corner $corner"
        exit 1
    }
    if {[lsearch -regexp $reference_lines {^arrival: .* in ps$}] < 0} {
        puts "clock_report: FAIL, $reference gives no arrivals in ps"
        exit 1
    }
    set header [lsearch -regexp $reference_lines {^clock +sinks +min +mean +max +skew$}]
    if {$header < 0} {
        puts "clock_report: FAIL, $reference holds no table of register arrivals"
        exit 1
    }
    foreach line [lrange $reference_lines [expr {$header + 1}] end] {
        if {[string trim $line] eq ""} break
        if {![regexp {^(\S+) +[0-9]+ +[-0-9.]+ +([-0-9.]+) +[-0-9.]+ +[-0-9.]+$} $line -> clock mean]} {
            puts "clock_report: FAIL, cannot parse the arrival line '$line' of $reference"
            exit 1
        }
        dict set reference_means $clock $mean
    }
}

# ------------------------------------------------------------------------------
# Libraries and layout
# ------------------------------------------------------------------------------

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }

set corner_libs [lsort [glob -nocomplain $kit_dir/lib/asap7sc7p5t_*VT_${corner}_nldm_*.lib]]
if {[llength $corner_libs] == 0} {
    puts "clock_report: FAIL, no Liberty for corner $corner in $kit_dir/lib"
    exit 1
}
foreach lib [concat $corner_libs $macro_libs] { read_liberty $lib }

read_def $::env(CLOCK_DEF)

# ------------------------------------------------------------------------------
# Constraints and parasitics
# ------------------------------------------------------------------------------

# A clock-path slew limit in the SDC is noted on its way to the timer, so that
# every pin of the tree can be held to it below.
set clock_slew_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
    if {"-clock_path" in $args} {
        set values [lsearch -all -inline -regexp $args {^[0-9.eE+-]+$}]
        set objects [lindex $args end]
        foreach clock [get_clocks -quiet $objects] {
            dict set ::clock_slew_limits [get_name $clock] [lindex $values 0]
        }
    }
    uplevel 1 [list sdc_set_max_transition {*}$args]
}

set case_ports {}
rename set_case_analysis sdc_set_case_analysis
proc set_case_analysis {value objects} {
    foreach port [get_ports -quiet $objects] { lappend ::case_ports $port $value }
    uplevel 1 [list sdc_set_case_analysis $value $objects]
}

set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# Leaf pins that a port reaches through buffers and inverters, each with the
# value that it sees when the port holds value.
proc port_loads {port value} {
    set loads {}
    set net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
    if {$net eq "NULL"} { return {} }
    set queue [list [get_nets [$net getName]] $value]
    while {[llength $queue]} {
        lassign $queue net level
        set queue [lrange $queue 2 end]
        foreach pin [get_pins -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $pin]
            set inverter [get_property $cell is_inverter]
            if {!$inverter && ![get_property $cell is_buffer]} {
                lappend loads $pin $level
                continue
            }
            foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                lappend queue [get_nets -of_objects $output] [expr {$inverter ? 1 - $level : $level}]
            }
        }
    }
    return $loads
}

# OpenSTA passes no rising edge through a clock gate whose enable or test
# enable is held at 1, so the tree behind it would show no arrival. A port held
# so is freed, and each other pin that it reaches is held instead.
set moved_cases {}
foreach {port value} $case_ports {
    set held_gates 0
    set others {0 {} 1 {}}
    foreach {pin level} [port_loads $port $value] {
        if {[get_property [get_cells -of_objects $pin] is_clock_gate]} {
            if {$level == 1} { incr held_gates }
        } else {
            dict lappend others $level $pin
        }
    }
    if {$held_gates == 0} continue
    unset_case_analysis $port
    dict for {level pins} $others {
        if {[llength $pins]} { sdc_set_case_analysis $level $pins }
    }
    set count [llength [concat {*}[dict values $others]]]
    lappend moved_cases "[get_full_name $port] = $value moved off $held_gates clock gate pins onto $count other pins"
}

# The SPEF is read after the SDC, because a load set in the SDC is timed
# wrongly until the parasitics are read again.
read_spef $::env(CLOCK_SPEF)

# ------------------------------------------------------------------------------
# Clock sinks
# ------------------------------------------------------------------------------

proc pin_arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} { return "" }
    if {abs($early) > 1e20 || abs($late) > 1e20} { return "" }
    return [expr {($early + $late) / 2.0}]
}

proc pin_clocks {pin} {
    set names {}
    foreach clock [get_property $pin clocks] { lappend names [get_name $clock] }
    return $names
}

set block [ord::get_db_block]
set macro_count 0
set macro_masters {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr macro_count
    dict set macro_masters [[$inst getMaster] getName] 1
}

set clock_names {clk axi_clk}
foreach clock $clock_names {
    set register_times($clock) {}
    set sram_pins($clock) {}
}

foreach clock $clock_names {
    if {[llength [get_clocks -quiet $clock]] == 0} {
        fail "FAIL, clock $clock is not defined in $::env(CLOCK_SDC)"
        continue
    }
    set unknown 0
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        if {[dict exists $macro_masters [get_property [get_cells -of_objects $pin] ref_name]]} continue
        set time [pin_arrival $pin]
        if {$time eq ""} {
            incr unknown
            continue
        }
        lappend register_times($clock) $time
    }
    if {$unknown > 0} { fail "FAIL, $unknown register clock pins of $clock have no rising clock arrival" }
}

set sram_count 0
foreach cell [get_cells *] {
    if {![dict exists $macro_masters [get_property $cell ref_name]]} continue
    foreach pin [get_pins -of_objects $cell] {
        if {![get_property $pin is_register_clock]} continue
        incr sram_count
        set time [pin_arrival $pin]
        set clocks [pin_clocks $pin]
        if {$time eq "" || [llength $clocks] != 1 || [lindex $clocks 0] ni $clock_names} {
            fail "FAIL, SRAM clock pin [get_full_name $pin] has no rising arrival of a single clock"
            continue
        }
        lappend sram_pins([lindex $clocks 0]) [list [get_full_name $pin] $time]
    }
}
if {$macro_count == 0} {
    fail "FAIL, the layout holds no SRAM"
} elseif {$sram_count != $macro_count} {
    fail "FAIL, $sram_count SRAM clock pins for $macro_count macros"
}

# ------------------------------------------------------------------------------
# Clock-tree slew
# ------------------------------------------------------------------------------

# Walks from the clock port through buffers, inverters and gates to the sinks,
# keeping every pin on the way.
proc clock_tree_pins {clock} {
    set pins {}
    set seen {}
    set nets {}
    foreach source [get_property [get_clocks $clock] sources] {
        lappend pins $source
        set net [[[ord::get_db_block] findBTerm [get_full_name $source]] getNet]
        if {$net ne "NULL"} { lappend nets [get_nets [$net getName]] }
    }
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach pin [get_pins -of_objects $net -filter "direction == input"] {
            set name [get_full_name $pin]
            if {[dict exists $seen $name]} continue
            dict set seen $name 1
            lappend pins $pin
            if {[get_property $pin is_register_clock]} continue
            set cell [get_cells -of_objects $pin]
            foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                if {[llength [get_property $output clocks]] == 0} continue
                lappend pins $output
                lappend nets [get_nets -of_objects $output]
            }
        }
    }
    return $pins
}

set slew_lines {}
dict for {clock limit} $clock_slew_limits {
    if {$clock ni $clock_names} continue
    set pins [clock_tree_pins $clock]
    set worst 0.0
    set worst_pin ""
    set over {}
    foreach pin $pins {
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew]} {
            fail "FAIL, no slew at clock-tree pin [get_full_name $pin]"
            continue
        }
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
        if {$slew > $limit} { lappend over [list [get_full_name $pin] $slew] }
    }
    lappend slew_lines [format "%-8s %8d %10.1f %10.1f %8d  %s" $clock [llength $pins] $limit $worst [llength $over] $worst_pin]
    foreach entry [lrange [lsort -real -decreasing -index 1 $over] 0 9] {
        lappend slew_lines [format "  over: %-60s %8.1f" {*}$entry]
    }
    if {[llength $over]} { fail "FAIL, [llength $over] clock-tree pins of $clock exceed the slew limit $limit" }
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set unit [sta::unit_scale_abbreviation time][sta::unit_suffix time]
set lines {}
lappend lines "Clock report, mode $mode, corner $corner"
lappend lines "layout $::env(CLOCK_DEF), parasitics $::env(CLOCK_SPEF), constraints $::env(CLOCK_SDC)"
lappend lines "arrival: mean of the early and late rising arrival at a pin, in $unit"
foreach moved $moved_cases { lappend lines "case analysis: $moved" }
lappend lines ""
lappend lines [format "%-8s %8s %10s %10s %10s %10s" clock sinks min mean max skew]

foreach clock $clock_names {
    set times $register_times($clock)
    if {[llength $times] == 0} {
        fail "FAIL, no register clock pins with an arrival for $clock"
        set register_mean($clock) ""
        continue
    }
    set low  [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set register_mean($clock) [mean $times]
    lappend lines [format "%-8s %8d %10.1f %10.1f %10.1f %10.1f" \
                       $clock [llength $times] $low $register_mean($clock) $high [expr {$high - $low}]]
}

lappend lines ""
lappend lines "SRAM clock pins against the mean register arrival (lead: register mean less SRAM arrival)"
lappend lines [format "%-8s %8s %10s %10s %10s %10s" clock pins min mean max lead]
set details {}
foreach clock $clock_names {
    set entries $sram_pins($clock)
    if {[llength $entries] == 0} {
        lappend lines [format "%-8s %8d" $clock 0]
        continue
    }
    set times {}
    foreach entry $entries { lappend times [lindex $entry 1] }
    set low  [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set sram_mean [mean $times]
    set lead ""
    if {$register_mean($clock) ne ""} { set lead [format %.1f [expr {$register_mean($clock) - $sram_mean}]] }
    lappend lines [format "%-8s %8d %10.1f %10.1f %10.1f %10s" $clock [llength $entries] $low $sram_mean $high $lead]
    foreach entry [lsort -dictionary -index 0 $entries] {
        lassign $entry name time
        set pin_lead [expr {$register_mean($clock) ne "" ? [format %.1f [expr {$register_mean($clock) - $time}]] : ""}]
        lappend details [format "  %-60s %-8s %8.1f %8s" $name $clock $time $pin_lead]
    }
}

lappend lines ""
if {[dict size $clock_slew_limits]} {
    lappend lines "Clock-tree slew against the SDC's clock-path limit"
    lappend lines [format "%-8s %8s %10s %10s %8s  %s" clock pins limit worst over "worst pin"]
    lappend lines {*}$slew_lines
} else {
    lappend lines "Clock-tree slew: the SDC sets no clock-path slew limit"
}

if {$reference ne ""} {
    lappend lines ""
    lappend lines [format "Mean register arrival against %s, tolerance %.1f %s" $reference $tolerance $unit]
    lappend lines [format "%-8s %10s %10s %10s  %s" clock mean reference difference result]
    if {$unit ne "ps"} { fail "FAIL, the arrivals are in $unit, those of $reference in ps" }
    foreach clock $clock_names {
        if {![dict exists $reference_means $clock]} {
            fail "FAIL, no mean arrival of $clock in $reference"
            continue
        }
        set reference_mean [dict get $reference_means $clock]
        if {$register_mean($clock) eq ""} {
            lappend lines [format "%-8s %10s %10.1f %10s  %s" $clock - $reference_mean - FAIL]
            continue
        }
        # The reference gives its mean to 0.1 ps, so the mean is rounded alike.
        set mean [format %.1f $register_mean($clock)]
        set difference [format %+.1f [expr {$mean - $reference_mean}]]
        set result pass
        if {abs($difference) > $tolerance} {
            set result FAIL
            fail [format "FAIL, the mean register arrival of %s, %.1f %s, is %s %s off the reference's %.1f %s, more than %.1f %s" \
                      $clock $mean $unit $difference $unit $reference_mean $unit $tolerance $unit]
        }
        lappend lines [format "%-8s %10.1f %10.1f %10s  %s" $clock $mean $reference_mean $difference $result]
    }
}

lappend lines ""
lappend lines "SRAM clock pins"
lappend lines [format "  %-60s %-8s %8s %8s" pin clock arrival lead]
lappend lines {*}$details

lappend lines ""
if {[llength $failures]} {
    lappend lines "Problems"
    foreach failure [lrange $failures 0 19] { lappend lines "  $failure" }
    if {[llength $failures] > 20} { lappend lines "  and [expr {[llength $failures] - 20}] more" }
    lappend lines "clock_report: FAIL, [llength $failures] problems"
} else {
    lappend lines "clock_report: PASS"
}

file mkdir [file dirname $report]
set out [open $report w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]

if {[llength $failures]} { exit 1 }
exit 0
