# ------------------------------------------------------------------------------
# setup.tcl     libraries, design and constraints for a stage
# ------------------------------------------------------------------------------
#
# A stage sets flow_stage and, unless it starts from the netlist,
# flow_previous (the stage whose database it reads), then sources this file.

source [file dirname [info script]]/settings.tcl

set_thread_count $threads
file mkdir $build_dir $report_dir

# ------------------------------------------------------------------------------
# Libraries by corner
# ------------------------------------------------------------------------------

foreach {corner tag} $corner_tags {
    set corner_libs($corner) {}
    foreach flavour {LVT SLVT} {
        foreach group {INVBUF SIMPLE AO OA SEQ} {
            lappend corner_libs($corner) [glob $kit_dir/lib/asap7sc7p5t_${group}_${flavour}_${tag}_nldm_*.lib]
        }
    }
    foreach lib $corner_libs($corner) { read_liberty $lib }
}

# The SRAM views are typical only and serve every corner.
foreach lib $macro_libs {
    read_liberty $lib
    foreach corner $corner_names { lappend corner_libs($corner) $lib }
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

if {[info exists flow_previous]} {
    read_db $build_dir/$flow_previous.odb
} else {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
    read_verilog $netlist
    link_design $design
}

# ------------------------------------------------------------------------------
# Modes, scenes and wires
# ------------------------------------------------------------------------------

# Both modes are timed at both corners in every session, so that repair sees
# the shift paths beside the functional ones. Lines that match nothing are
# counted for the route check.
proc read_constraints {} {
    set ::unmatched_constraints 0
    foreach {mode sdc} [list func $::sdc_func shift $::sdc_shift] {
        set_mode $mode
        with_output_to_variable messages { read_sdc $sdc }
        puts -nonewline $messages
        incr ::unmatched_constraints [regexp -all -line {not found|does nothing|matches nothing} $messages]
        if {$::clock_tree_built} { set_propagated_clock [all_clocks] }
    }
    set_mode func
}

if {![info exists ::clock_tree_built]} { set ::clock_tree_built 0 }
read_constraints
foreach mode {func shift} {
    foreach corner $corner_names {
        define_scene ${mode}_$corner -mode $mode -liberty $corner_libs($corner)
    }
}
set_mode func

source $rc_script
foreach {layer resistance} $grid_upper_rc { set_layer_rc -layer $layer -resistance $resistance }
set_extraction_rules_file $rcx_rules
set_dont_use [get_lib_cells $dont_use_cells]
if {[info exists flow_previous]} { set_routing_layers -signal $signal_layers -clock $clock_layers }

# ------------------------------------------------------------------------------
# Tool settings
# ------------------------------------------------------------------------------

# Commands that only the router knows, beyond OpenROAD's, stand in the hooks.
if {[info exists ::env(FLOW_HOOKS)]} {
    foreach hook [glob -nocomplain $::env(FLOW_HOOKS)/setup.tcl $::env(FLOW_HOOKS)/$flow_stage.tcl] {
        source $hook
    }
}
