# ------------------------------------------------------------------------------
# views.tcl     hand-off LEF, Liberty and constraints of the final layout
# ------------------------------------------------------------------------------
#
# One session for each corner (VIEW_CORNER slow or fast), since a session with
# several corners gives the fast view the slow clock-to-output, and one for the
# constraints of each mode (VIEW_MODE func or shift).

source [file dirname [info script]]/settings.tcl

set corner [setting_from_env VIEW_CORNER slow]
set tag [dict get $corner_tags $corner]
set view_dir $build_dir/views
file mkdir $view_dir

foreach flavour {LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        read_liberty [glob $kit_dir/lib/asap7sc7p5t_${group}_${flavour}_${tag}_nldm_*.lib]
    }
}
foreach lib $macro_libs { read_liberty $lib }
read_db $build_dir/final.odb

# The hand-off constraints of a mode are written by the timer from the
# committed SDC, so that they hold plain numbers and reference pins and need
# none of the scripts that the SDC sources.
set mode [setting_from_env VIEW_MODE ""]
if {$mode ne ""} {
    set ::clock_tree_built 1
    read_sdc [dict get [list func $sdc_func shift $sdc_shift] $mode]
    set_propagated_clock [all_clocks]
    set written $view_dir/${design}_$mode.sdc
    write_sdc -no_timestamp $written.body
    set body [read [set file [open $written.body]]]
    close $file
    set out [open $written w]
    puts $out "# $design constraints of the $mode mode, written from the layout by flow/views.tcl"
    puts $out "set_units -time ps -capacitance fF"
    puts -nonewline $out $body
    close $out
    file delete $written.body
    exit
}

# The model is written from the functional constraints without their driving
# cells, which would otherwise count the clock port's driver into every arc.
set text [read [set file [open $sdc_func]]]
close $file
set copy [open $build_dir/views_constraints_without_drivers.sdc w]
foreach line [split $text \n] {
    if {![string match set_driving_cell* [string trim $line]]} { puts $copy $line }
}
close $copy
set ::clock_tree_built 1
read_sdc $build_dir/views_constraints_without_drivers.sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/final/$design.spef

write_timing_model -library_name ${design}_$corner $view_dir/${design}_$corner.lib
# The clock ports are marked as clocks in the abstract, as a chip flow expects.
if {$corner eq "slow"} {
    foreach port {clk axi_clk} { [[ord::get_db_block] findBTerm $port] setSigType CLOCK }
    write_abstract_lef $view_dir/$design.lef
}

# The spare cells go with the views of a stepping that has them.
if {$corner eq "slow" && $spare_fabric} {
    source $flow_root/flow/spare.tcl
    spare_write_list $view_dir/$design.spares.txt "flow/views.tcl from the final layout"
}
