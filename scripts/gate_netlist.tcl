# ------------------------------------------------------------------------------
# gate_netlist.tcl     word-level reference turned into Yosys gate cells
# ------------------------------------------------------------------------------
#
# yosys -c scripts/gate_netlist.tcl, with GATE_REFERENCE, GATE_LIBERTY (list),
# GATE_BOXES (optional), GATE_TOP, GATE_OUT (file stem) and GATE_ZERO=0|1

yosys -import

proc read_cells {} {
    foreach library $::env(GATE_LIBERTY) { read_liberty -lib $library }
    if {[info exists ::env(GATE_BOXES)] && $::env(GATE_BOXES) ne ""} {
        read_verilog -lib $::env(GATE_BOXES)
    }
}

# Bit-level gates
read_cells
read_verilog -icells $::env(GATE_REFERENCE)
hierarchy -top $::env(GATE_TOP)
techmap

# An x of the side that is compared as the netlist is read as 0, and the
# proof runs a second time with the sides swapped for the other design's x.
if {$::env(GATE_ZERO)} { setundef -zero }

# Every register stays, read or not, so that each one is compared.
setattr -set keep 1 {t:$_DFF_P_} {t:$_DFF_N_}
opt_clean
write_verilog -noattr -noexpr $::env(GATE_OUT).v

# Register names and JSON as the netlist file gives them
design -reset
read_cells
read_verilog -icells $::env(GATE_OUT).v
hierarchy -top $::env(GATE_TOP)
tee -q -o $::env(GATE_OUT).registers select -list {t:$_DFF_P_} {t:$_DFF_N_}
if {[info exists ::env(GATE_JSON)] && $::env(GATE_JSON)} { write_json $::env(GATE_OUT).json }
