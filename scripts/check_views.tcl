# ------------------------------------------------------------------------------
# check_views.tcl     port timing and pins of the hand-off views
# ------------------------------------------------------------------------------

set root [file normalize [file dirname [info script]]/..]
source $root/flow/settings.tcl

set problems {}
proc problem {message} {
    if {$message ni $::problems} { lappend ::problems $message }
}
proc stop {message} {
    puts "check_views: FAIL, $message"
    exit 1
}

foreach name {VIEWS_DIR VIEWS_INTERFACE VIEWS_CLOCK_REPORTS VIEWS_WORK} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { stop "$name is not set" }
}
set view_dir $::env(VIEWS_DIR)
set work_dir $::env(VIEWS_WORK)
file mkdir $work_dir

set block_lef $view_dir/$design.lef
set block_libs [dict create slow $view_dir/${design}_slow.lib fast $view_dir/${design}_fast.lib]
set sdc_file $view_dir/${design}_func.sdc
set buffer_cell BUFx4_ASAP7_75t_L
set output_load 10.0

# A grade's views are held to the constraints they were written from and to
# the LEF of the release they replace.
set source_sdc [setting_from_env VIEWS_SOURCE_SDC ""]
set reference_lef [setting_from_env VIEWS_REFERENCE_LEF ""]

foreach file [concat $::env(VIEWS_INTERFACE) $sdc_file $block_lef [dict values $block_libs] \
                     $tech_lef [lindex $cell_lefs 0] $source_sdc $reference_lef] {
    if {![file readable $file]} { stop "missing file $file" }
}

# ------------------------------------------------------------------------------
# Port groups and budgets
# ------------------------------------------------------------------------------

# Budgets of the functional mode, as the integration notes, Section 4, and the
# functional constraints give them. The first group whose direction and
# pattern match a port takes it.
set groups {
    {"pix_* inputs"       in  pix_*      clk     290}
    {"pix_ready"          out pix_ready  clk     320}
    {"rpt_ready"          in  rpt_ready  clk     290}
    {"rpt_valid/rpt_data" out rpt_*      clk     320}
    {"s_axi_* inputs"     in  s_axi_*    axi_clk 780}
    {"s_axi_* outputs"    out s_axi_*    axi_clk 710}
    {"axi_rst_n"          in  axi_rst_n  axi_clk 780}
    {"irq"                out irq        axi_clk 710}
    {"rst_n"              in  rst_n      clk     290}
    {"scan_en"            in  scan_en    clk     290}
    {"scan_in"            in  scan_in*   clk     290}
    {"scan_out"           out scan_out*  clk     320}
}
set clock_ports {clk axi_clk}

# Ports that carry no timing arc in the functional mode. scan_en is held low by
# case analysis, rpt_data[26:16] is 0 in both report words, and the two low
# address bits are ignored.
set arcless {scan_en s_axi_awaddr[0] s_axi_awaddr[1] s_axi_araddr[0] s_axi_araddr[1]}
for {set bit 16} {$bit <= 26} {incr bit} { lappend arcless "rpt_data\[$bit\]" }

# ------------------------------------------------------------------------------
# Port table of the interface specification
# ------------------------------------------------------------------------------

set file [open $::env(VIEWS_INTERFACE)]
set lines [split [read $file] \n]
close $file

set header [lsearch -regexp $lines {^Port +Direction +Width +Edge}]
if {$header < 0} { stop "no port table in $::env(VIEWS_INTERFACE)" }

# name -> {direction width edge}, and every bit with its port
set ports [dict create]
set bits [dict create]
foreach line [lrange $lines [expr {$header + 2}] end] {
    if {[regexp {^=+( +=+)* *$} $line]} break
    if {![regexp {^``(\w+)`` +(in|out) +([0-9]+) +(west|east|north|south) } "$line " -> name direction width edge]} {
        stop "cannot parse the port table line '$line'"
    }
    dict set ports $name [list $direction $width $edge]
    if {$width == 1} {
        dict set bits $name $name
    } else {
        for {set index 0} {$index < $width} {incr index} { dict set bits "$name\[$index\]" $name }
    }
}
if {[dict size $ports] == 0} { stop "the port table of $::env(VIEWS_INTERFACE) is empty" }

proc group_of {bit} {
    set direction [lindex [dict get $::ports [dict get $::bits $bit]] 0]
    foreach group $::groups {
        lassign $group label group_direction pattern
        if {$direction eq $group_direction && [string match $pattern $bit]} { return $group }
    }
    return ""
}

foreach clock $clock_ports {
    if {![dict exists $ports $clock]} { stop "clock port $clock is not in the port table" }
}
foreach bit [dict keys $bits] {
    if {$bit ni $clock_ports && [group_of $bit] eq ""} { stop "port $bit belongs to no port group" }
}

# ------------------------------------------------------------------------------
# Clock periods of the functional constraints
# ------------------------------------------------------------------------------

set file [open $sdc_file]
set sdc_text [read $file]
close $file
if {![regexp -line {^\s*set_units\s+.*-time\s+ps\y} $sdc_text]} { stop "$sdc_file sets no time unit of ps" }

set periods [dict create]
foreach clock $clock_ports {
    if {![regexp -line "^\\s*create_clock\\s+-name\\s+$clock\\s+-period\\s+(\[0-9.\]+)\\s" $sdc_text -> period]} {
        stop "no create_clock of $clock in $sdc_file"
    }
    dict set periods $clock $period
}

if {$source_sdc ne ""} {
    set file [open $source_sdc]
    set source_text [read $file]
    close $file
    if {![regexp -line {^\s*set_units\s+.*-time\s+ps\y} $source_text]} { stop "$source_sdc sets no time unit of ps" }
    set period_words {}
    foreach clock $clock_ports {
        if {![regexp -line "^\\s*create_clock\\s+-name\\s+$clock\\s+-period\\s+(\[0-9.\]+)\\s" $source_text -> expected]} {
            stop "no create_clock of $clock in $source_sdc"
        }
        set period [dict get $periods $clock]
        if {$period != $expected} {
            problem "$sdc_file gives $clock a period of $period ps, $source_sdc gives $expected ps"
        }
        lappend period_words [format "%s %.1f ps" $clock $period]
    }
}

# ------------------------------------------------------------------------------
# Mean register clock arrival
# ------------------------------------------------------------------------------

# The budgets count from the mean clock arrival at the block's registers, as
# the integration notes, Section 4, state. The clock report of the layout gives
# that mean for each corner, and it must be newer than the views.
set arrivals [dict create]
foreach corner [dict keys $block_libs] {
    set tag [dict get $corner_tags $corner]
    set report $::env(VIEWS_CLOCK_REPORTS)/clock_func_$tag.txt
    if {![file readable $report]} { stop "missing file $report" }
    if {[file mtime $report] < [file mtime $block_lef]} { stop "$report is older than $block_lef" }
    set file [open $report]
    set text [read $file]
    close $file
    if {![regexp -line "^Clock report, mode func, corner $tag\$" $text]} { stop "$report is no functional clock report at $tag" }
    if {![regexp -line {^arrival: .* in ps$} $text]} { stop "$report gives no arrivals in ps" }
    set lines [split $text \n]
    set header [lsearch -regexp $lines {^clock +sinks +min +mean +max +skew$}]
    if {$header < 0} { stop "$report holds no table of register arrivals" }
    foreach line [lrange $lines [expr {$header + 1}] end] {
        if {[string trim $line] eq ""} break
        if {![regexp {^(\S+) +[0-9]+ +[-0-9.]+ +([-0-9.]+) +[-0-9.]+ +[-0-9.]+$} $line -> clock mean]} {
            stop "cannot parse the arrival line '$line' of $report"
        }
        dict set arrivals $corner $clock $mean
    }
    foreach clock $clock_ports {
        if {![dict exists $arrivals $corner $clock]} { stop "no mean arrival of $clock in $report" }
    }
}

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

read_lef $tech_lef
read_lef [lindex $cell_lefs 0]
read_lef $block_lef

set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} { stop "$block_lef holds no macro $design" }
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
puts [format "Outline %.3f x %.3f um" [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]
if {$source_sdc ne ""} { puts "Clock periods of the views' SDC: [join $period_words {, }] (source $source_sdc)" }

# Each box of a pin is placed on the edge that it touches.
proc box_edge {box} {
    set edges {}
    if {[$box xMin] == 0}             { lappend edges west }
    if {[$box xMax] == $::width}      { lappend edges east }
    if {[$box yMin] == 0}             { lappend edges south }
    if {[$box yMax] == $::height}     { lappend edges north }
    if {[llength $edges] == 1} { return [lindex $edges 0] }
    if {[llength $edges] == 0} { return inside }
    return corner
}

set lef_bits [dict create]
set edge_layers [dict create]
set edge_pins [dict create]
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set name [$mterm getName]
    set edges {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set edge [box_edge $box]
            if {$edge ni $edges} { lappend edges $edge }
            dict set edge_layers $edge [[$box getTechLayer] getName] 1
        }
    }
    foreach edge $edges { dict incr edge_pins $edge }
    dict set lef_bits $name [list [string tolower [$mterm getIoType]] $edges]
}

puts "Pin layers by edge"
foreach edge [lsort [dict keys $edge_layers]] {
    puts [format "  %-6s %4d pins  %s" $edge [dict get $edge_pins $edge] [lsort [dict keys [dict get $edge_layers $edge]]]]
}

dict for {bit port} $bits {
    lassign [dict get $ports $port] direction port_width edge
    if {![dict exists $lef_bits $bit]} {
        problem "port $bit is missing from the LEF"
        continue
    }
    lassign [dict get $lef_bits $bit] lef_direction lef_edges
    if {$lef_direction ne "${direction}put"} {
        problem "port $bit is $lef_direction in the LEF, the table gives $direction"
    }
    if {$lef_edges ne $edge} { problem "port $bit lies on the [join $lef_edges {, }] edge of the LEF, expected $edge" }
}
foreach bit [dict keys $lef_bits] {
    if {![dict exists $bits $bit]} { problem "LEF pin $bit is not a port of the design" }
}

# ------------------------------------------------------------------------------
# Drop-in pins
# ------------------------------------------------------------------------------

# Both abstracts are read as text, since the database holds one macro of a
# name. Numbers are compared rounded to 0.1 nm.
proc lef_token {tokens at {offset 0}} {
    incr at $offset
    if {$at >= [llength $tokens]} { error "the file ends inside the macro" }
    return [lindex $tokens $at]
}

proc lef_statement {tokens at_name} {
    upvar 1 $at_name at
    set words {}
    while {[set token [lef_token $tokens $at]] ne ";"} {
        incr at
        if {[string is double -strict $token]} {
            set token [format %.4f $token]
            regsub {\.?0+$} $token {} token
        }
        lappend words $token
    }
    incr at
    return [join $words]
}

# Gives the database units, the macro's own statements, and for each pin its
# statements and its ports, each port a sorted list of {layer shape}.
proc lef_pins {path} {
    set file [open $path]
    set text [read $file]
    close $file
    regsub -all -line {#.*$} $text {} text
    set tokens [regexp -all -inline {\S+} $text]

    set units [lsearch -exact $tokens DATABASE]
    if {$units < 0 || [lindex $tokens [expr {$units + 1}]] ne "MICRONS"} { error "no DATABASE MICRONS statement" }
    set at -1
    foreach index [lsearch -all -exact $tokens MACRO] {
        if {[lindex $tokens [expr {$index + 1}]] eq $::design} { set at [expr {$index + 2}] }
    }
    if {$at < 0} { error "no macro $::design" }

    set statements {}
    set pins [dict create]
    while {1} {
        set token [lef_token $tokens $at]
        if {$token eq "END"} {
            set name [lef_token $tokens $at 1]
            if {$name ne $::design} { error "END $name inside the macro" }
            break
        }
        if {$token eq "OBS"} {
            incr at
            while {[lef_token $tokens $at] ne "END"} { lef_statement $tokens at }
            incr at
            continue
        }
        if {$token ne "PIN"} {
            lappend statements [lef_statement $tokens at]
            continue
        }
        set name [lef_token $tokens $at 1]
        incr at 2
        set attributes {}
        set ports {}
        while {[set token [lef_token $tokens $at]] ne "END"} {
            if {$token ne "PORT"} {
                lappend attributes [lef_statement $tokens at]
                continue
            }
            incr at
            set layer ""
            set shapes {}
            while {[lef_token $tokens $at] ne "END"} {
                set statement [lef_statement $tokens at]
                if {[lindex $statement 0] eq "LAYER"} {
                    set layer [lrange $statement 1 end]
                } else {
                    lappend shapes "$layer $statement"
                }
            }
            incr at
            lappend ports [lsort $shapes]
        }
        if {[set last [lef_token $tokens $at 1]] ne $name} { error "pin $name ends with END $last" }
        incr at 2
        dict set pins $name [list [lsort $attributes] [lsort $ports]]
    }
    return [list [lef_token $tokens $units 2] $statements $pins]
}

# Names the entries of one list that the other lacks, three at most.
proc lacking {entries others} {
    set missing {}
    foreach entry $entries {
        if {$entry ni $others} { lappend missing $entry }
    }
    set shown [join [lrange $missing 0 2] {, }]
    if {[llength $missing] > 3} { append shown " and [expr {[llength $missing] - 3}] more" }
    return $shown
}

# Notes a difference of two sorted lists and tells whether there was one.
proc compare_lef {label here there} {
    if {$here eq $there} { return 0 }
    set extra [lacking $here $there]
    set missing [lacking $there $here]
    if {$extra eq "" && $missing eq ""} {
        problem "$label differs from the reference LEF in repeated entries"
    } else {
        problem "$label differs from the reference LEF: [expr {$extra eq {} ? {nothing} : $extra}] here,\
                 [expr {$missing eq {} ? {nothing} : $missing}] in the reference"
    }
    return 1
}

proc pin_kind {pin} {
    if {[lsearch -regexp [lindex $pin 0] {^USE (POWER|GROUND)$}] >= 0} { return supply }
    return signal
}

# kind -> {count_here count_there differing}, in the caller's kinds
proc count_kind {kind index} {
    upvar 1 kinds kinds
    set counts [dict get $kinds $kind]
    lset counts $index [expr {[lindex $counts $index] + 1}]
    dict set kinds $kind $counts
}

proc compare_abstracts {block_lef reference_lef} {
    set abstracts {}
    foreach path [list $block_lef $reference_lef] {
        if {[catch {lef_pins $path} abstract]} { stop "cannot read the pins of $path, $abstract" }
        lappend abstracts $abstract
    }
    lassign $abstracts here there
    lassign $here here_units here_statements here_pins
    lassign $there there_units there_statements there_pins
    if {$here_units != $there_units} {
        stop "the LEF has $here_units database units a micron, the reference LEF $there_units"
    }

    set kinds [dict create macro [list [llength $here_statements] [llength $there_statements] 0]]
    foreach kind {signal supply} { dict set kinds $kind {0 0 0} }
    if {[compare_lef "macro $::design" [lsort $here_statements] [lsort $there_statements]]} { count_kind macro 2 }

    dict for {name pin} $here_pins { count_kind [pin_kind $pin] 0 }
    dict for {name pin} $there_pins { count_kind [pin_kind $pin] 1 }
    dict for {name pin} $there_pins {
        lassign $pin reference_attributes reference_ports
        set kind [pin_kind $pin]
        set label [expr {$kind eq "supply" ? "supply pin $name" : "pin $name"}]
        if {![dict exists $here_pins $name]} {
            problem "$label of the reference LEF is missing from the LEF"
            count_kind $kind 2
            continue
        }
        lassign [dict get $here_pins $name] attributes ports
        set differs [compare_lef $label $attributes $reference_attributes]
        if {[compare_lef $label [lsort [concat {*}$ports]] [lsort [concat {*}$reference_ports]]]} {
            set differs 1
        } elseif {$ports ne $reference_ports} {
            problem "$label groups its shapes into ports otherwise than the reference LEF"
            set differs 1
        }
        if {$differs} { count_kind $kind 2 }
    }
    dict for {name pin} $here_pins {
        if {![dict exists $there_pins $name]} {
            problem "pin $name of the LEF is not in the reference LEF"
            count_kind [pin_kind $pin] 2
        }
    }

    puts ""
    puts "Drop-in against the reference LEF $reference_lef"
    puts [format "  %-14s %6s %10s %8s  %s" Compared LEF Reference Differ Result]
    foreach {kind label} {macro "macro statements" signal "signal pins" supply "supply pins"} {
        lassign [dict get $kinds $kind] count reference_count differing
        puts [format "  %-16s %4d %10d %8d  %s" $label $count $reference_count $differing \
                  [expr {$differing ? "FAIL" : "pass"}]]
    }
}

if {$reference_lef ne ""} { compare_abstracts $block_lef $reference_lef }

# ------------------------------------------------------------------------------
# Timing views
# ------------------------------------------------------------------------------

define_corners {*}[dict keys $block_libs]
dict for {corner lib} $block_libs {
    read_liberty -corner $corner $lib
    set buffer_lib [glob -nocomplain $kit_dir/lib/asap7sc7p5t_INVBUF_LVT_[dict get $corner_tags $corner]_nldm_*.lib]
    if {[llength $buffer_lib] != 1} { stop "no single buffer Liberty for corner $corner in $kit_dir/lib" }
    read_liberty -corner $corner [lindex $buffer_lib 0]
}

# A port enters the wrapper only where the LEF and both views hold every bit of
# it with the direction of the table.
set usable [dict keys $ports]
dict for {corner lib} $block_libs {
    set lib_name ${design}_$corner
    if {[llength [get_lib_cells -quiet $lib_name/$design]] == 0} { stop "$lib holds no cell $lib_name/$design" }
    set lib_bits {}
    foreach pin [get_lib_pins -quiet $lib_name/$design/*] {
        set name [get_name $pin]
        if {![dict exists $ports $name] || [lindex [dict get $ports $name] 1] == 1} { lappend lib_bits $name }
    }
    dict for {bit port} $bits {
        set direction [lindex [dict get $ports $port] 0]
        if {$bit ni $lib_bits} {
            problem "port $bit is missing from the $corner Liberty"
            set usable [lsearch -all -inline -not -exact $usable $port]
        } elseif {[get_property [get_lib_pins $lib_name/$design/$bit] direction] ne "${direction}put"} {
            problem "port $bit is not an ${direction}put in the $corner Liberty"
            set usable [lsearch -all -inline -not -exact $usable $port]
        }
    }
    foreach bit $lib_bits {
        if {![dict exists $bits $bit]} { problem "$corner Liberty pin $bit is not a port of the design" }
    }
    foreach clock $clock_ports {
        if {$clock in $lib_bits && ![get_property [get_lib_pins $lib_name/$design/$clock] is_clock]} {
            problem "$clock is not a clock in the $corner Liberty"
        }
    }
}
foreach bit [dict keys $bits] {
    if {![dict exists $lef_bits $bit]} { set usable [lsearch -all -inline -not -exact $usable [dict get $bits $bit]] }
}

# Wrapper that places the block alone in a chip, one chip port for each port
set declarations {}
set connections {}
foreach port $usable {
    lassign [dict get $ports $port] direction port_width
    set range [expr {$port_width > 1 ? "\[[expr {$port_width - 1}]:0\] " : ""}]
    lappend declarations "    ${direction}put $range$port"
    lappend connections "        .$port\($port\)"
}
set wrapper $work_dir/views_top.v
set file [open $wrapper w]
puts $file "// Generated by scripts/check_views.tcl"
puts $file "module views_top (\n[join $declarations ,\n]\n);"
puts $file "    $design u_block (\n[join $connections ,\n]\n    );"
puts $file "endmodule"
close $file

read_verilog $wrapper
link_design views_top

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The clocks are propagated and have no driver, so every figure is measured
# from the edge at the clock port, as the views give it. An ideal clock would
# have the timer take the clock tree paths of the views off every arc.
set_cmd_units -time ps -capacitance fF
foreach clock $clock_ports {
    if {$clock in $usable} {
        create_clock -name $clock -period [dict get $periods $clock] [get_ports $clock]
    }
}
set_propagated_clock [all_clocks]

# The chains of the register block run on axi_clk, so their scan ports are
# timed on it in the views while the budgets hold them to clk.
proc view_clock {bit clock} {
    foreach chain $::scan_axi_chains {
        if {$bit in [list "scan_in\[$chain\]" "scan_out\[$chain\]"]} { return axi_clk }
    }
    return $clock
}

# Each port is timed on the clock of its arcs, so that every path launches at
# the rising edge at time 0.
dict for {bit port} $bits {
    if {$port ni $usable || $port in $clock_ports} continue
    set clock [view_clock $bit [lindex [group_of $bit] 3]]
    if {[llength [get_clocks -quiet $clock]] == 0} continue
    if {[lindex [dict get $ports $port] 0] eq "in"} {
        set_driving_cell -lib_cell $buffer_cell -pin Y [get_ports $bit]
        set_input_delay 0 -clock $clock [get_ports $bit]
    } else {
        set_load $output_load [get_ports $bit]
        set_output_delay 0 -clock $clock [get_ports $bit]
    }
}

# ------------------------------------------------------------------------------
# Port figures
# ------------------------------------------------------------------------------

# Worst figure of the arcs that end at a pin, rising and falling: the check
# value at an input, the arrival at an output. Empty where no path ends there.
# A path launched or captured by a clock other than the port's own is a fault.
proc port_figure {pin corner delay pick clock} {
    set figures {}
    foreach transition {-rise_to -fall_to} {
        foreach path_end [find_timing_paths $transition $pin -path_delay $delay -corner $corner] {
            set launch [get_name [get_property $path_end startpoint_clock]]
            set capture [get_name [get_property $path_end endpoint_clock]]
            set own [expr {[$path_end is_output_delay] ? $launch : $capture}]
            if {$own ne $clock} {
                problem "[get_full_name $pin] is timed on $own at $corner, expected $clock"
                continue
            }
            if {[$path_end is_output_delay]} {
                set figure [get_property [lindex [get_property $path_end points] end] arrival]
            } else {
                set figure [sta::time_sta_ui [$path_end margin]]
            }
            lappend figures $figure
        }
    }
    if {![llength $figures]} { return "" }
    return [tcl::mathfunc::$pick {*}$figures]
}

# {group corner} -> {late late_port early early_port}
set worst [dict create]
foreach bit [lsort -dictionary [dict keys $bits]] {
    set port [dict get $bits $bit]
    if {$port in $clock_ports || $port ni $usable} continue
    lassign [group_of $bit] label direction pattern clock
    set pin [expr {$direction eq "in" ? [get_pins u_block/$bit] : [get_ports $bit]}]
    set own [view_clock $bit $clock]
    foreach corner [dict keys $block_libs] {
        set late [port_figure $pin $corner max max $own]
        set early [port_figure $pin $corner min [expr {$direction eq "in" ? "max" : "min"}] $own]
        if {$late eq "" || $early eq ""} {
            if {$bit ni $arcless} { problem "port $bit has no timing arc at $corner" }
            continue
        }
        set key [list $label $corner]
        if {![dict exists $worst $key]} {
            dict set worst $key [list $late $bit $early $bit]
            continue
        }
        lassign [dict get $worst $key] worst_late late_port worst_early early_port
        if {$late > $worst_late} { lassign [list $late $bit] worst_late late_port }
        if {$direction eq "in" ? $early > $worst_early : $early < $worst_early} {
            lassign [list $early $bit] worst_early early_port
        }
        dict set worst $key [list $worst_late $late_port $worst_early $early_port]
    }
}

# ------------------------------------------------------------------------------
# Budget table
# ------------------------------------------------------------------------------

# Measured from the clock port, as the views are, an input must reach the port
# by the period less its budget and the mean arrival, and hold until the mean
# arrival. An output must reach the port by the period less its budget plus the
# mean arrival, and change no earlier than the mean arrival.
proc figure {value port} {
    if {$value eq ""} { return [format "%9s %-18s" - "no arc"] }
    return [format "%9.1f %-18s" $value $port]
}

# Column titles and rule words of each direction
set headings {
    in  {Inputs  Setup   Hold     setup            hold}
    out {Outputs Longest Shortest clock-to-output  {shortest clock-to-output}}
}
set row "%-20s %-6s %-8s %6s %6s %6s %s %6s %s %s"

puts ""
puts "Figures from the clock edge at the clock port, with every input driven by $buffer_cell"
puts "and every output loaded with $output_load fF. Mean is the mean register clock arrival."

foreach direction {in out} {
    lassign [dict get $headings $direction] title late_title early_title late_word early_word
    puts ""
    puts [format $row $title Corner Clock Budget Mean Limit [format "%9s %-18s" $late_title "(worst port)"] \
              Limit [format "%9s %-18s" $early_title "(worst port)"] Result]
    foreach group $groups {
        lassign $group label group_direction pattern clock budget
        if {$group_direction ne $direction} continue
        foreach corner [dict keys $block_libs] {
            set mean [dict get $arrivals $corner $clock]
            set period [dict get $periods $clock]
            set late_limit [expr {$direction eq "in" ? $period - $budget - $mean : $period - $budget + $mean}]
            set limits [list $budget $mean [format %.1f $late_limit]]
            set key [list $label $corner]
            if {![dict exists $worst $key]} {
                set result "no arc"
                dict for {bit port} $bits {
                    if {[group_of $bit] eq $group && $bit ni $arcless} { set result FAIL }
                }
                puts [format $row $label $corner $clock {*}$limits [figure {} {}] $mean [figure {} {}] $result]
                continue
            }
            lassign [dict get $worst $key] late late_port early early_port
            set faults {}
            if {$late > $late_limit} {
                lappend faults [string tolower $late_title]
                problem [format "%s %s %.1f ps at %s is above %.1f ps" $late_port $late_word $late $corner $late_limit]
            }
            if {$direction eq "in" ? $early > $mean : $early < $mean} {
                lappend faults [string tolower $early_title]
                problem [format "%s %s %.1f ps at %s is %s %.1f ps" $early_port $early_word $early $corner \
                             [expr {$direction eq "in" ? "above" : "below"}] $mean]
            }
            set result [expr {[llength $faults] ? "FAIL [join $faults {, }]" : "pass"}]
            puts [format $row $label $corner $clock {*}$limits [figure $late $late_port] $mean \
                      [figure $early $early_port] $result]
        }
    }
}

puts ""
if {[llength $problems]} {
    puts "Problems"
    foreach message $problems { puts "  $message" }
    puts "check_views: FAIL, [llength $problems] problems"
    exit 1
}
puts "check_views: PASS"
