# ------------------------------------------------------------------------------
# final.tcl     fill, final checks and the layout for sign-off
# ------------------------------------------------------------------------------

set flow_stage    final
set flow_previous eco
set ::clock_tree_built 1
source [file dirname [info script]]/setup.tcl
source $flow_root/flow/report.tcl
source $flow_root/flow/scan.tcl

# ------------------------------------------------------------------------------
# Fill and supplies
# ------------------------------------------------------------------------------

filler_placement $filler_cells
global_connect
check_placement

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

# The database and DEF are written before extraction, which drops the
# router's patches.
file mkdir $build_dir/final
write_db      $build_dir/final.odb
write_def     $build_dir/final/$design.def
write_verilog $build_dir/final/$design.v
scan_write_chains $build_dir/scan_chains.txt

# The figures come from the written parasitics, as sign-off reads them.
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/final/$design.spef
read_spef $build_dir/final/$design.spef
stage_report final
clock_report final
