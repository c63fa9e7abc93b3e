# ------------------------------------------------------------------------------
# detailed_route.tcl     laypnr repair on extracted wires after routing
# ------------------------------------------------------------------------------

# Setup and hold are repaired on extracted parasitics, with the changed nets
# routed again, and rounds that do not gain are taken back.
repair_routed_timing -setup_margin $::setup_margin -hold_margin $::hold_margin \
    -extract_args [list -ext_model_file $::rcx_rules]
