# ------------------------------------------------------------------------------
# place.tcl     scan stitching, global and detailed placement
# ------------------------------------------------------------------------------

set flow_stage    place
set flow_previous floorplan
source [file dirname [info script]]/setup.tcl
source $flow_root/flow/scan.tcl
source $flow_root/flow/report.tcl

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# A quick placement gives the flops their rough places, by which the chains
# are then ordered.
global_placement -skip_io -density $place_density
scan_stitch_chains

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# Every port that switches gets a buffer of its own, chains included. Repair
# took some of them out again, so the nets between the ports and their
# buffers are held.
buffer_ports -inputs -outputs
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set port_net [get_nets -quiet -of_objects $port]
    if {[llength $port_net]} { set_dont_touch $port_net }
}

# A fanout limit for the whole design also gives scan_en its buffer tree.
set_max_fanout $max_fanout [current_design]

global_placement -timing_driven -density $place_density
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

write_db  $build_dir/place.odb
write_def $build_dir/place.def
stage_report place
