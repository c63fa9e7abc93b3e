# ------------------------------------------------------------------------------
# eco.tcl     one ECO round on the final database
# ------------------------------------------------------------------------------
#
# ECO_EDITS names a Tcl file of edits (insert_buffer, replace_cell, connects)
# and ECO_NAME the database that the round writes. Cells that the edits leave
# alone stay where they are.

set flow_stage    eco
set flow_previous final
set ::clock_tree_built 1
source [file dirname [info script]]/setup.tcl
source $flow_root/flow/report.tcl

set eco_name [setting_from_env ECO_NAME eco]
set block [ord::get_db_block]
read_spef $build_dir/final/$design.spef

# ------------------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------------------

remove_fillers

# Pins and places of every net before the edits, to find the nets they touch
proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [[$iterm getInst] getLocation]]
    }
    return [lsort $pins]
}
set before {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set before [$net getName] [net_signature $net]
}

set unchanged {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend unchanged $inst
    }
}
global_route -start_incremental
source $::env(ECO_EDITS)
detailed_placement
foreach inst $unchanged { $inst setPlacementStatus PLACED }

# Wires of nets whose pins changed or moved are drawn again.
set touched 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [net_signature $net]} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    incr touched
}
puts "eco: $touched nets touched"
global_route -end_incremental
detailed_route -output_drc $report_dir/${eco_name}_drc.rpt

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

filler_placement $filler_cells
global_connect
write_db  $build_dir/$eco_name.odb
write_def $build_dir/$eco_name.def
extract_parasitics -ext_model_file $rcx_rules
stage_report $eco_name
