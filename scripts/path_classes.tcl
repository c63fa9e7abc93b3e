# ------------------------------------------------------------------------------
# path_classes.tcl     worst slack of each class of path
# ------------------------------------------------------------------------------

set root [file normalize [file dirname [info script]]/..]
source $root/flow/settings.tcl

proc fail {message} {
    puts "path_classes: FAIL, $message"
    exit 1
}

foreach name {CLASS_CORNER CLASS_SDC CLASS_DEF CLASS_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set corner $::env(CLASS_CORNER)
if {$corner ni {SS FF}} { fail "CLASS_CORNER is $corner, not SS or FF" }
set spef [setting_from_env CLASS_SPEF ""]
foreach file [list $::env(CLASS_SDC) $::env(CLASS_DEF) {*}$spef] {
    if {![file readable $file]} { fail "$file cannot be read" }
}
set out_file $::env(CLASS_OUT)
set paths_file $out_file.paths
foreach file [list $out_file $paths_file] {
    if {[catch {close [open $file w]} message]} { fail "$file cannot be written ($message)" }
}

# ------------------------------------------------------------------------------
# Libraries, layout, parasitics and constraints
# ------------------------------------------------------------------------------

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
set corner_libs [lsort [glob -nocomplain $kit_dir/lib/asap7sc7p5t_*VT_${corner}_nldm_*.lib]]
if {[llength $corner_libs] == 0} { fail "no Liberty for corner $corner in $kit_dir/lib" }
foreach lib [concat $corner_libs $macro_libs] { read_liberty $lib }
read_def $::env(CLASS_DEF)

# A DEF from before clock tree synthesis has the clock port driving its sinks
# directly. Its clocks stay ideal, since a propagated clock over one net of
# thousands of pins would mean nothing.
set clock_term [[ord::get_db_block] findBTerm clk]
if {$clock_term eq "NULL" || [$clock_term getNet] eq "NULL"} { fail "no clk port or net in $::env(CLASS_DEF)" }
set clock_sinks [llength [[$clock_term getNet] getITerms]]
set ::clock_tree_built [expr {$clock_sinks <= 64}]

# The port budgets are set against the mean clock arrival, so the extracted
# parasitics go in ahead of the constraints.
if {$spef ne ""} {
    read_spef $spef
    read_sdc $::env(CLASS_SDC)
    set parasitics "extracted, $spef"
} else {
    source $rc_script
    foreach {layer resistance} $grid_upper_rc { set_layer_rc -layer $layer -resistance $resistance }
    if {$::clock_tree_built} { set_wire_rc -clock -layer $clock_wire_layer }
    read_sdc $::env(CLASS_SDC)
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
    set clocks "propagated"
} else {
    set clocks "ideal, clk drives $clock_sinks pins"
}

# A SPEF of another layout leaves drivers without parasitics, which would time
# as if their wires had no load. Only drivers of nets without loads may lack
# them (unused SRAM outputs and address bits, spare clock buffers).
if {$spef ne ""} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers\.(.*?)Found \d+ partially} $annotation -> unannotated listed]} {
        fail "report_parasitic_annotation gave no list of unannotated drivers"
    }
    set names [lsearch -all -inline -not [lmap line [split $listed \n] { string trim $line }] {}]
    if {[llength $names] != $unannotated} {
        fail "report_parasitic_annotation lists [llength $names] of $unannotated unannotated drivers"
    }
    set loaded {}
    foreach name $names {
        set name [string map {\\ {}} $name]
        set port [[ord::get_db_block] findBTerm $name]
        if {$port ne "NULL"} {
            set net [$port getNet]
            if {$net ne "NULL" && [llength [$net getITerms]]} { lappend loaded $name }
            continue
        }
        set driver [get_pins -quiet $name]
        if {[llength $driver] != 1} { fail "unannotated driver $name is not in the layout" }
        set net [get_nets -quiet -of_objects $driver]
        if {[llength $net] == 0} continue
        set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                          [get_ports -quiet -of_objects $net -filter "direction == output"]]
        if {[llength $loads]} { lappend loaded $name }
    }
    if {[llength $loaded]} {
        fail "[llength $loaded] drivers with loads have no parasitics in $spef, first [lindex $loaded 0]"
    }
    append parasitics ", $unannotated drivers without load unannotated"
}

# ------------------------------------------------------------------------------
# Classes
# ------------------------------------------------------------------------------

proc named {what objects} {
    if {[llength $objects] == 0} { fail "class pattern for $what matches nothing" }
    return $objects
}
proc full_names {objects} { lmap object $objects { get_full_name $object } }

# A path belongs to a class when its start instance (or input port) is among
# the class's starts and its end pin (or output port) among its ends. An empty
# side matches every path.
set classes {}
proc define_class {class from to} {
    set starts [dict create]
    set ends   [dict create]
    foreach name [full_names $from] { dict set starts $name 1 }
    foreach name [full_names $to]   { dict set ends $name 1 }
    dict set ::classes $class [dict create from $from to $to starts $starts ends $ends]
}
proc start_key {pin} { regsub {/[^/]*$} [get_full_name $pin] {} }

set sums {}
foreach sum {npix nlg chi clo slg thumb eh em} { lappend sums u_tile_accum.set_${sum}\[*/D }
define_class accumulator_sums {} [named "accumulator sums" [get_pins $sums]]

define_class fog_energy_products {} \
    [named "fog energy products" [get_pins {u_classifier.fog_energy_lo_2[*/D u_classifier.fog_energy_hi_2[*/D}]]

define_class window_copies \
    [named "window copies" [get_cells {u_datapath.u_line_store.g_copy[*].g_kept.pixel[*}]] \
    [named "filter bank" [get_pins u_datapath.u_filter_bank.*/D]]

set macros [named "SRAM macros" [get_cells *.u_sram.u_macro]]
define_class sram_read $macros {}
define_class sram_write {} \
    [named "SRAM inputs" [get_pins -of_objects $macros -filter "direction == input && lib_pin_name != clk"]]

# The queue's entry gates take rpt_ready too.
define_class rpt_ready_queue [named rpt_ready [get_ports rpt_ready]] \
    [named "report queue" [get_pins {u_report_queue.*/D u_report_queue.*/ENA}]]

define_class scan_in [named scan_in [get_ports {scan_in[*]}]] {}

define_class axi_inputs [named "AXI4-Lite inputs" [get_ports {axi_rst_n s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid
    s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]] {}
define_class axi_outputs {} [named "AXI4-Lite outputs" [get_ports {s_axi_awready s_axi_wready s_axi_bvalid
    s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]]
define_class pixel_inputs [named "pixel inputs" [get_ports {pix_valid pix_data[*] pix_sof pix_eol pix_eof pix_cam[*]}]] {}
define_class report_outputs {} [named "report outputs" [get_ports {rpt_valid rpt_data[*]}]]

# Register to register only, as in the crossing report. A port timed on the
# other clock stays in its own port class.
define_class clk_to_axi_clk [named "clk registers" [all_registers -clock clk -cells]] \
    [named "axi_clk register inputs" [all_registers -clock axi_clk -data_pins]]
define_class axi_clk_to_clk [named "axi_clk registers" [all_registers -clock axi_clk -cells]] \
    [named "clk register inputs" [all_registers -clock clk -data_pins]]

# Everything else starts where no class is defined by its start alone and ends
# where none is defined by its end alone. The classes defined by both ends are
# taken out of its paths one by one.
set other_starts [dict create]
foreach start [concat [all_registers -cells] [all_inputs -no_clocks]] { dict set other_starts [get_full_name $start] $start }
set other_ends [dict create]
foreach end [sta::endpoints] { dict set other_ends [get_full_name $end] $end }
dict for {class spec} $classes {
    if {[dict size [dict get $spec ends]] == 0} {
        foreach name [dict keys [dict get $spec starts]] { dict unset other_starts $name }
    }
    if {[dict size [dict get $spec starts]] == 0} {
        foreach name [dict keys [dict get $spec ends]] { dict unset other_ends $name }
    }
}
set other_starts [dict values $other_starts]
set other_ends   [dict values $other_ends]

proc classes_of {path} {
    set start [start_key [get_property $path startpoint]]
    set end   [get_full_name [get_property $path endpoint]]
    set found {}
    dict for {class spec} $::classes {
        set starts [dict get $spec starts]
        set ends   [dict get $spec ends]
        if {([dict size $starts] == 0 || [dict exists $starts $start])
            && ([dict size $ends] == 0 || [dict exists $ends $end])} {
            lappend found $class
        }
    }
    return $found
}

# ------------------------------------------------------------------------------
# Worst paths
# ------------------------------------------------------------------------------

# Paths of a class for one check, worst first. Everything else keeps a number
# of paths per endpoint, since the worst of an endpoint can belong to a class.
proc class_paths {class delay count args} {
    if {$class eq "everything_else"} {
        set paths [find_timing_paths -path_delay $delay -sort_by_slack -unique_paths_to_endpoint \
                       -endpoint_path_count 20 -from $::other_starts -to $::other_ends {*}$args \
                       -group_path_count [expr {20 * $count}]]
        return [lmap path $paths { if {[llength [classes_of $path]]} continue; set path }]
    }
    set spec [dict get $::classes $class]
    set sides {}
    if {[llength [dict get $spec from]]} { lappend sides -from [dict get $spec from] }
    if {[llength [dict get $spec to]]}   { lappend sides -to [dict get $spec to] }
    find_timing_paths -path_delay $delay -sort_by_slack -endpoint_path_count 1 -group_path_count $count \
        {*}$sides {*}$args
}

set checks [expr {$corner eq "FF" ? {setup max hold min} : {setup max}}]
set clock_period [get_property [get_clocks clk] period]
set summary [open $out_file w]
set path_report [open $paths_file w]
proc emit {line} {
    puts $line
    puts $::summary $line
}

emit "corner      $corner"
emit "constraints $::env(CLASS_SDC), clk period [format %.0f $clock_period] ps"
emit "layout      $::env(CLASS_DEF)"
emit "parasitics  $parasitics"
emit "clocks      $clocks"
emit ""
emit [format "%-20s %-5s %10s %8s  %s" class check "slack ps" failing "worst path"]

# A search frees the paths of the one before, so each path is read out at once.
set empty 0
foreach class [concat [dict keys $classes] everything_else] {
    foreach {check delay} $checks {
        set paths [class_paths $class $delay 1000]
        if {[llength $paths] == 0} {
            emit [format "%-20s %-5s %10s %8s  no path" $class $check - -]
            incr empty
            continue
        }
        set worst [lindex $paths 0]
        foreach path $paths {
            if {[get_property $path slack] < [get_property $worst slack]} { set worst $path }
        }
        set slack [get_property $worst slack]
        set start [get_full_name [get_property $worst startpoint]]
        set end   [get_full_name [get_property $worst endpoint]]
        sta::redirect_string_begin
        sta::report_path_end $worst
        set text [sta::redirect_string_end]

        set failing [dict create]
        foreach path [class_paths $class $delay 1000000 -slack_max 0] {
            if {[get_property $path slack] < 0} { dict set failing [get_full_name [get_property $path endpoint]] 1 }
        }

        emit [format "%-20s %-5s %+10.1f %8d  %s -> %s" $class $check $slack [dict size $failing] $start $end]
        puts $path_report "# [string repeat - 78]"
        puts $path_report "# $class, $check at $corner"
        puts $path_report "# [string repeat - 78]"
        puts $path_report ""
        puts $path_report $text
    }
}
close $path_report

emit ""
if {$empty} {
    emit "result      FAIL, $empty searches found no path"
    close $summary
    fail "$empty searches found no path"
}
emit "result      PASS"
close $summary
puts "path_classes: PASS"
exit 0
