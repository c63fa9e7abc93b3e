# ------------------------------------------------------------------------------
# eq_netlist.tcl     layout netlist without scan outputs, for eqcheck
# ------------------------------------------------------------------------------
#
# EQ_DATABASE=route.odb EQ_NETLIST=netlist.v laypnr -exit tools/eq_netlist.tcl

read_db $::env(EQ_DATABASE)
set block [ord::get_db_block]

# The scan outputs leave the copy, as they leave the reference: the RTL ties
# them low and the chains drive them. Their nets are held against repair,
# which is undone first.
foreach bterm [$block getBTerms] {
    if {![string match scan_out* [$bterm getName]]} continue
    set net [$bterm getNet]
    if {$net ne "NULL"} { $net setDoNotTouch 0 }
    odb::dbBTerm_destroy $bterm
}
write_verilog $::env(EQ_NETLIST)
