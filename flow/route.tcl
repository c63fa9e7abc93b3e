# ------------------------------------------------------------------------------
# route.tcl     global routing, repair and detailed routing
# ------------------------------------------------------------------------------

set flow_stage    route
set flow_previous cts
set ::clock_tree_built 1
source [file dirname [info script]]/setup.tcl
source $flow_root/flow/report.tcl

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $report_dir/congestion.rpt
estimate_parasitics -global_routing
stage_report global_route

repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
check_placement
global_route -congestion_report_file $report_dir/congestion.rpt
estimate_parasitics -global_routing
stage_report global_route_repaired

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

detailed_route -output_drc $report_dir/route_drc.rpt

# Repair on extracted wires, where the router has a step of its own for it
if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/detailed_route.tcl]} {
    source $::env(FLOW_HOOKS)/detailed_route.tcl
}
check_wiring

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

write_db  $build_dir/route.odb
write_def $build_dir/route.def
extract_parasitics -for_timing -ext_model_file $rcx_rules
stage_report route [route_checks $report_dir/route_drc.rpt]
clock_report route
