# ------------------------------------------------------------------------------
# place.tcl     scan stitching, global and detailed placement
# ------------------------------------------------------------------------------

set flow_stage    place
set flow_previous floorplan
source [file dirname [info script]]/setup.tcl
source $flow_root/flow/scan.tcl
source $flow_root/flow/report.tcl
if {$spare_fabric} { source $flow_root/flow/spare.tcl }

proc hold_port_nets {ports} {
    foreach port $ports {
        set port_net [get_nets -quiet -of_objects $port]
        if {[llength $port_net]} { set_dont_touch $port_net }
    }
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# A quick placement gives the flops their rough places, by which the chains
# are then ordered. Stepping B stitches them after the timing-driven
# placement and its spare cells instead.
global_placement -skip_io -density $place_density
if {!$spare_fabric} { scan_stitch_chains }

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# Every port that switches gets a buffer of its own, chains included. Repair
# took some of them out again, so the nets between the ports and their
# buffers are held.
buffer_ports -inputs -outputs
set held_ports [concat [all_inputs -no_clocks] [all_outputs]]
if {$spare_fabric} {
    set held_ports [lmap port $held_ports {
        if {[regexp {^scan_(in|out)\[} [get_full_name $port]]} continue
        set port
    }]
}
hold_port_nets $held_ports

# A fanout limit for the whole design also gives scan_en its buffer tree.
set_max_fanout $max_fanout [current_design]

global_placement -timing_driven -density $place_density

# The spare clusters go in on the timing-driven placement, then the chains,
# whose ports get their buffers now.
if {$spare_fabric} {
    spare_insert_fabric
    scan_stitch_chains
    buffer_ports -inputs -outputs
    hold_port_nets [get_ports {scan_in* scan_out*}]
}

estimate_parasitics -placement
repair_design
detailed_placement
if {$spare_fabric} {
    spare_lock
    set spare_figures [spare_report $report_dir/spares.txt]
}
check_placement

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

write_db  $build_dir/place.odb
write_def $build_dir/place.def
if {$spare_fabric} { stage_report place $spare_figures } else { stage_report place }
