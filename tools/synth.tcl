# ------------------------------------------------------------------------------
# synth.tcl     synthesis of lieksa_iqd for gatesyn
# ------------------------------------------------------------------------------
#
# Environment: KIT_DIR, SYNTH_DIR, SDC_FILE, RTL_FILES, TOP, SYNTH_THREADS.

set kit     $::env(KIT_DIR)
set out     $::env(SYNTH_DIR)
set top     $::env(TOP)
set threads [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 8}]
file mkdir $out

set_thread_count $threads

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# The first file sets the units (ps, fF), so the cells come first and the SRAM
# views, which are in ns and pF, come last. LVT leads, SLVT is there for speed.
foreach flavour {LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        read_liberty [glob $kit/lib/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib]
    }
}
read_liberty $kit/lib/fakeram_256x64.lib
read_liberty $kit/lib/fakeram7_64x256.lib
read_lef -tech $kit/lef/asap7_tech_1x_201209.lef
read_lef -library $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef

# Barred by the platform (tiny drives and delay cells, scan and gate cells) and
# every flop without a scan twin. Scan flops go in after the floorplan.
# FAx1, the only full adder, drives so weakly that its sum outputs took 500 ps
# on the classifier's products; sums built of gates placed 700 ps faster.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*
    DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN* DHL* DLL*
    FAx1_*
}

set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# SLVT costs leakage. A higher price than the default keeps its share of cells
# within the limit of 35%.
set_layout_estimate -figures {leak_price 0.25}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

# Registers keep their names and polarity, so that sign-off's register
# matching and the equivalence proof pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_cells

read_rtl -top $top {*}$::env(RTL_FILES)
link_design $top

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Synthesis builds just fast enough for what it estimates, and sign-off read
# its ripple sums 20 to 90 ps late after layout. A late derate 5% over the
# SDC's leaves room for that.
set_timing_derate -late 1.10 -cell_delay -net_delay

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------

synthesize -effort medium -stages $out/stages

report_results
report_cell_usage -flat
report_design_area
report_checks -path_count 5

write_netlist -flat $out/$top.v
write_register_record -flat $out/registers.tsv
