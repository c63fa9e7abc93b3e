# ------------------------------------------------------------------------------
# views.tcl     hand-off LEF and Liberty of the final layout
# ------------------------------------------------------------------------------
#
# One session for each corner (VIEW_CORNER slow or fast), since a session with
# several corners gives the fast view the slow clock-to-output.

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

# The model is written from the functional constraints without their driving
# cells, which would otherwise count the clock port's driver into every arc.
set text [read [set file [open $sdc_func]]]
close $file
set copy [open $view_dir/constraints_without_drivers.sdc w]
foreach line [split $text \n] {
    if {![string match set_driving_cell* [string trim $line]]} { puts $copy $line }
}
close $copy
set ::clock_tree_built 1
read_sdc $view_dir/constraints_without_drivers.sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/final/$design.spef

write_timing_model -library_name ${design}_$corner $view_dir/${design}_$corner.lib
if {$corner eq "slow"} { write_abstract_lef $view_dir/$design.lef }
