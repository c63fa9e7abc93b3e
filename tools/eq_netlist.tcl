# ------------------------------------------------------------------------------
# eq_netlist.tcl     layout netlist without scan outputs, for eqcheck
# ------------------------------------------------------------------------------
#
# EQ_DATABASE=route.odb EQ_NETLIST=netlist.v laypnr -exit tools/eq_netlist.tcl

read_db $::env(EQ_DATABASE)
set block [ord::get_db_block]

# The scan outputs leave the copy, as they leave the reference: the RTL ties
# them low and the chains drive them.
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { odb::dbBTerm_destroy $bterm }
}
write_verilog $::env(EQ_NETLIST)
