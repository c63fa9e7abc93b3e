# ------------------------------------------------------------------------------
# settings.tcl     flow settings by stage
# ------------------------------------------------------------------------------

proc setting_from_env {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

# The 1.5 GHz grade (FLOW_GRADE 1g5) runs the same stages as the 1.4 GHz
# block (1g4). Where a setting of the grade differs, by_grade gives both
# values beside each other, the 1.4 GHz one first.
set flow_grade [setting_from_env FLOW_GRADE 1g4]
if {$flow_grade ni {1g4 1g5}} { error "settings: unknown grade '$flow_grade'" }
proc by_grade {value_1g4 value_1g5} {
    if {$::flow_grade eq "1g5"} { return $value_1g5 }
    return $value_1g4
}

# The compact derivative (FLOW_DIE compact) is release 1.1 at 1.4 GHz in a
# smaller die. by_die gives the setting of the full die first, then the
# derivative's.
set flow_die [setting_from_env FLOW_DIE full]
if {$flow_die ni {full compact}} { error "settings: unknown die '$flow_die'" }
if {$flow_die eq "compact" && $flow_grade ne "1g4"} { error "settings: the compact die is a 1.4 GHz layout" }
proc by_die {value_full value_compact} {
    if {$::flow_die eq "compact"} { return $value_compact }
    return $value_full
}

# Stepping B (FLOW_STEPPING b) is a new layout of the 1.1 function with the
# power patch, on the full die at 1.4 GHz. by_stepping gives the setting of
# stepping A first, then stepping B's.
set flow_stepping [setting_from_env FLOW_STEPPING a]
if {$flow_stepping ni {a b}} { error "settings: unknown stepping '$flow_stepping'" }
if {$flow_stepping eq "b" && ($flow_grade ne "1g4" || $flow_die ne "full")} {
    error "settings: stepping B is a 1.4 GHz layout of the full die"
}
proc by_stepping {value_a value_b} {
    if {$::flow_stepping eq "b"} { return $value_b }
    return $value_a
}

# ------------------------------------------------------------------------------
# Design and paths
# ------------------------------------------------------------------------------

set design        lieksa_iqd
set flow_root     [setting_from_env FLOW_ROOT [file normalize [file dirname [info script]]/..]]
set kit_dir       [setting_from_env KIT_DIR   $flow_root/build/kit/asap7]
set build_dir     [setting_from_env FLOW_DIR  $flow_root/build/flow]
set netlist       [setting_from_env SYNTH_NETLIST $build_dir/synth/$design.v]
set sdc_func      [setting_from_env SDC_FUNC  $flow_root/constraints/lieksa_iqd_func.sdc]
set sdc_shift     [setting_from_env SDC_SHIFT $flow_root/constraints/lieksa_iqd_shift.sdc]
set threads       [setting_from_env FLOW_THREADS 8]
set report_dir    $build_dir/reports

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

set tech_lef      $kit_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs     [list $kit_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                        $kit_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs    [list $kit_dir/lef/fakeram_256x64.lef $kit_dir/lef/fakeram7_64x256.lef]
set macro_libs    [list $kit_dir/lib/fakeram_256x64.lib $kit_dir/lib/fakeram7_64x256.lib]
set corner_names  {slow fast}
set scene_names   {func_slow func_fast shift_slow shift_fast}
set corner_tags   {slow SS fast FF}
set rc_script     $kit_dir/openroad/setRC.tcl
set rcx_rules     $kit_dir/openroad/rcx_patterns.rules
set track_script  $kit_dir/openroad/make_tracks.tcl

# Same bars as synthesis, less the scan flops and clock gates that the flow
# places itself.
set dont_use_cells {
    *x1p*_ASAP7* *xp*_ASAP7* ICG* SDFL*
    DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN* DHL* DLL*
    FAx1_*
}

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

set site_name            asap7sc7p5t
set row_height           0.270
set site_width           0.054
# The derivative's outline is fixed, and its utilization follows from it.
set target_utilization   [by_die 0.66 0.732]
set aspect_width         3.0
set aspect_height        2.0
set core_margin          2.16

# Outline of the core, {width height} in um, frozen at RTL freeze from the
# derivation that the floorplan prints for the frozen RTL. Empty, the
# floorplan derives it from the synthesized area.
set frozen_core_size     [by_die {315.306 210.330} {298.836 199.260}]

set macro_halo           2.0
# Stacked macros stand apart, so that the wires to a macro's lowest pins keep
# their spacing to the obstruction of the macro below. A macro column is wider
# than its macros by a margin, so that columns placed back to back leave a
# gap that the M4 spacing rule allows.
set macro_stack_gap      0.96
set macro_column_margin  0.216
set row_halo             2.0
set tap_cell             TAPCELL_ASAP7_75t_L
set tap_distance         25
set short_row_segment    14.0

# Columns from west to east. A macro column names its group, the indices of
# the group that it holds (bottom to top) and the side its pins face. A channel
# gives its width in um, or * for the filter region, which takes what is left.
set floorplan_columns_full {
    {LS-W    macro   line_store  {0 1 2 3}       east}
    {window  channel 16.0}
    {LS-E    macro   line_store  {4 5 6 7}       west}
    {filter  channel *}
    {ACC     macro   tile_accum  {0 1 2}         east}
    {C0      channel 12.7}
    {T1      macro   thumb       {0 1 2 3}       west}
    {T2      macro   thumb       {4 5 6 7}       east}
    {C1      channel 7.0}
    {T3      macro   thumb       {8 9 10 11}     west}
    {T4      macro   thumb       {12 13 14 15}   east}
    {C2      channel 7.0}
    {H1      macro   history     {0 1 2 3}       west}
    {H2      macro   history     {4 5 6 7}       east}
    {C3      channel 7.0}
    {H3      macro   history     {8 9 10 11}     west}
    {H4      macro   history     {12 13 14 15}   east}
    {east    channel 7.0}
}

# The derivative is 16.5 um narrower. The filter region keeps its width. The
# window channel held its cells at 15% in 1.1, and gives the most. C0 to C3
# and the east channel give the rest, and keep rows for the first level of
# each group's bank select.
set floorplan_columns_compact {
    {LS-W    macro   line_store  {0 1 2 3}       east}
    {window  channel 9.072}
    {LS-E    macro   line_store  {4 5 6 7}       west}
    {filter  channel *}
    {ACC     macro   tile_accum  {0 1 2}         east}
    {C0      channel 9.72}
    {T1      macro   thumb       {0 1 2 3}       west}
    {T2      macro   thumb       {4 5 6 7}       east}
    {C1      channel 5.94}
    {T3      macro   thumb       {8 9 10 11}     west}
    {T4      macro   thumb       {12 13 14 15}   east}
    {C2      channel 5.94}
    {H1      macro   history     {0 1 2 3}       west}
    {H2      macro   history     {4 5 6 7}       east}
    {C3      channel 5.94}
    {H3      macro   history     {8 9 10 11}     west}
    {H4      macro   history     {12 13 14 15}   east}
    {east    channel 3.672}
}
set floorplan_columns [by_die $floorplan_columns_full $floorplan_columns_compact]

# Macro groups: master cell and the instance name pattern with the index.
# Any hierarchy above the named unit is allowed.
set macro_groups {
    line_store  fakeram_256x64   {(?:^|\.)u_line_store\.g_bank\[(\d+)\]\.u_sram\.u_macro$}
    tile_accum  fakeram7_64x256  {(?:^|\.)u_tile_accum\.g_part\[(\d+)\]\.u_sram\.u_macro$}
    thumb       fakeram_256x64   {(?:^|\.)u_classifier\.g_thumb\[(\d+)\]\.u_sram\.u_macro$}
    history     fakeram_256x64   {(?:^|\.)u_classifier\.g_hist\[(\d+)\]\.u_sram\.u_macro$}
}

# Pins by edge. The pixel group sits at the middle of the west edge.
set pin_layer_horizontal M6
set pin_layer_vertical   M5
set west_pins  {clk rst_n scan_en scan_in*}
set pixel_pins {pix_*}
set east_pins  {rpt_* s_axi_* axi_clk axi_rst_n irq scan_out*}
set pixel_span 60.0
# Every layout on the full die, 1.0 included, draws the pins of release 1.1,
# so that a new layout keeps the slot.
set pin_placement [by_die flow/pins_release_1_1.tcl flow/pins_compact.tcl]

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

# Straps as {layer width pitch offset}. M5 to M7 share tracks with signals,
# M8 and M9 carry the mesh that the bumps feed. M7 and M8 straps stand at the
# largest width that the rules allow there (0.64 um and 2.0 um).
# The grade draws about 4% more power, which took the drop past 2% over the
# window channel, 25 um west of the first VSS bumps. Its M8 straps stand at the
# tightest pitch that keeps the 1 um spacing of wide M8 (2 um straps, 1.04 um
# apart), and its M7 straps at half the pitch. M9 carries the supply pins and
# stays.
# The derivative draws 2.03 uW/um2 against the grade's 1.89. It takes the
# grade's M7 and M8, and its own M9 straps at the pitch of M8, which adds M9
# crossings under each bump pad. Neither M8 nor M9 takes a strap wider than
# 2 um.
set grid_straps [list \
    {M5 0.120  5.40  0.300} \
    {M6 0.288  5.40  0.513} \
    [by_die [by_grade {M7 0.640 10.80 1.000} {M7 0.640 5.40 1.000}] {M7 0.640 5.40 1.000}] \
    [by_die [by_grade {M8 2.000 7.20 2.000} {M8 2.000 6.08 2.000}] {M8 2.000 6.08 2.000}] \
    [by_die {M9 2.000 7.20 2.000} {M9 2.000 6.08 2.000}] \
]
set grid_cut_pitch {M6-M7 {0.078 0.078} M8-M9 {0.114 0.114}}
set grid_upper_rc  {M8 8.4e-3 M9 8.9e-3}

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

set scan_chain_count  16
set scan_axi_chains   {15}
# Stepping B takes each band of a chain one clock branch at a time, since
# neighbours on different branches took most of 1.1's hold buffers in shift.
# On the stepping's first placement the clock tree stage then added 2,693
# hold buffers, against 7,615 with the chains ordered by place alone.
set scan_branch_order [by_stepping 0 1]
set scan_flop_map {
    DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
    DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
    DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
    DFFHQNx1_ASAP7_75t_SL SDFHx1_ASAP7_75t_SL
    DFFHQNx2_ASAP7_75t_SL SDFHx2_ASAP7_75t_SL
    DFFHQNx3_ASAP7_75t_SL SDFHx3_ASAP7_75t_SL
}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

set place_density      0.72
set max_fanout         32
set signal_layers      M2-M7
set clock_layers       M4-M7

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# Stepping B carries clusters of spare gates for metal-only changes, about 1%
# of the placed cells. A cluster holds one cell of each kind, with its inputs
# tied low by its own tie cell and its outputs open. The spare flop of a
# cluster is clocked by a gate of its region that opens only in reset and
# shift, so that it loads its tied value and then holds it.
set spare_fabric        [by_stepping 0 1]
set spare_cells {
    tie   TIELOx1_ASAP7_75t_L
    nand  NAND2x1_ASAP7_75t_L
    nor   NOR2x1_ASAP7_75t_L
    inv   INVx1_ASAP7_75t_L
    buf   BUFx2_ASAP7_75t_L
    aoi   AOI21x1_ASAP7_75t_L
    flop  SDFHx1_ASAP7_75t_L
}
set spare_share         0.01
set spare_gate_cell     ICGx1_ASAP7_75t_L
# The QN pin of this register is high while the core is in reset.
set spare_reset_register core_rst_n

# Every register of the control units gets a cluster within the reach (in um,
# along x and y) before legalization. Legalization moves a cluster by a few um
# in the densest rows, so the stage fails beyond the limit. At 25 um the wire
# to a spare adds about 4.3 fF (0.173 fF/um), the load of some eight inputs.
set spare_control_units {u_classifier u_cluster u_report_queue u_regs}
set spare_control_reach 18.0
set spare_control_limit 25.0

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# SLVT tree buffers cut the insertion delay, and with it what the 5% derates
# take on the uncommon part of each clock path.
set clock_buffers      {BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4_ASAP7_75t_SL}
set clock_root_buffer  BUFx16f_ASAP7_75t_SL
set clock_wire_layer   M5
set clock_max_skew     30
# Buffers at most 100 um apart and wider wires on the upper half of the tree
# gave the grade's present netlist a tree of 357 ps at placement, against
# 311 ps for the plain tree on 1.0's, so the grade takes the plain tree too.
set clock_tree_options {-apply_ndr none}
# The tree builder takes no latency target, and its latency moved by 20 ps
# and more with small changes of the netlist or settings. The ECO stage can pad
# a tree that comes early, never speed up one that comes late. On the grade's
# placement, SLVT gates of the next size gave a tree 22 ps under the one with
# the LVT gates at SS, which leaves that room.
set clock_gate_cell    [by_grade {} ICGx3_ASAP7_75t_SL]

set sram_clock_lead    60
# How the SRAM gates are hung on the tree: "cost" weighs each tree net's
# arrival against the wire to it, "tap" tries each gate on the nets ahead of
# the register clock gates and keeps the one measured best. Stepping B has a
# gate for each macro or pair of macros (25 gates). On its first placement
# "cost" left leads of 3 to 82 ps at SS with four gates on each of two nets,
# and on a trial netlist it hung gates behind register clock gates. "tap"
# gave 42 to 65 ps. On 1.0's present netlist "cost" hung seven of its ten
# gates on the root net, whose load then delayed every register by about
# 30 ps, so every layout on the full die takes "tap", which leaves out the
# trunk.
set sram_gate_hang      [by_die tap cost]
set sram_tap_wire_delay 0.25
set sram_gate_tries     8
set sram_gates_per_tap  2
set sram_clock_lead_tolerance 8
set sram_clock_buffer  BUFx12f_ASAP7_75t_SL
# In the derivative's 9 um window channel, the buffers of the two line-store
# columns stood 3 um apart and drew 92 uW there, the worst VSS node of its
# first layout. A buffer for every two macros spreads that along the column.
set sram_macros_per_buffer [by_die 0 2]
set sram_gate_cell     ICGx5_ASAP7_75t_SL
set clock_balance_buffer    BUFx4_ASAP7_75t_SL
set clock_balance_tolerance 10

# Mean register arrival that each tree is trimmed to after routing, in ps at
# the slow and fast scenes. The grade drops into the chip's tree as balanced to
# the insertion of release 1.1, so it takes those figures. The trim adds,
# takes out and resizes the cells ahead of each tree's first branch, which
# move every register alike.
# Stepping B replaces 1.1 in the same way, and 1.0, on which 1.1 is built,
# keeps the slot's insertion when it is laid out again.
set release_1_1_insertion {
    clk     {func_slow 322.2 func_fast 203.1}
    axi_clk {func_slow 341.7 func_fast 217.3}
}
set clock_insertion_target [by_die $release_1_1_insertion {}]
set clock_insertion_tolerance 2.0
# What routing took off the mean arrival estimated on placement, at SS, over
# five layouts with the grade's earlier tree settings (within 3 ps for clk and
# 6 ps for axi_clk). With the plain tree it took 8 to 23 ps off clk and 5 to
# 8 ps off axi_clk in the present layouts of 1.0, the grade and stepping B.
set clock_routing_gain {clk 22.5 axi_clk 10.2}
set clock_trim_cells {
    BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx5_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL
    BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
    BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L
}

# The last hold repair runs on the router's own extraction, before fill and
# before sign-off extracts the wires again with its own cell views. Sign-off's
# hold slack has stood within 1 ps of the flow's, so repair keeps 5 ps for that
# difference. The skew that the chip may leave between the two clock ports is
# in the constraints, not in this margin.
set hold_margin        [setting_from_env FLOW_HOLD_MARGIN 5]
# Sign-off read setup 20 to 30 ps worse than the flow's own estimate, so
# repair aims that far past the clock.
set setup_margin       [setting_from_env FLOW_SETUP_MARGIN 25]

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

set route_adjustment   0.25

# Fill for both flavours, since a gap beside an SLVT cell takes an SLVT filler
set filler_cells {}
foreach flavour {L SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend filler_cells ${cell}_ASAP7_75t_$flavour
    }
}

# A file of trial settings, sourced last, for runs outside make
if {[info exists ::env(FLOW_TRIAL_SETTINGS)]} { source $::env(FLOW_TRIAL_SETTINGS) }
