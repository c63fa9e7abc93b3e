# ------------------------------------------------------------------------------
# cts.tcl     clock trees, SRAM clocks and timing repair
# ------------------------------------------------------------------------------

set flow_stage    cts
set flow_previous place
source [file dirname [info script]]/setup.tcl
source $flow_root/flow/report.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The platform prices clock wires at 51 ohm/um. The trees are routed on M5 and
# above, which have about 19.
set_wire_rc -clock -layer $clock_wire_layer

# ------------------------------------------------------------------------------
# SRAM clock pins off the tree
# ------------------------------------------------------------------------------

# The tree builder puts macros on a tree of their own, far ahead of the flops.
# Their clock pins leave the nets of their gates until the register trees stand.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    if {$net eq "NULL"} { error "cts: [$inst getName] has no clock" }
    dict lappend sram_clocks [$net getName] [$inst getName]
    $pin disconnect
}
puts "cts: [dict size $sram_clocks] SRAM clock nets taken off the tree"

# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------

# Register clock gates of another cell
if {$clock_gate_cell ne ""} {
    set gate_master [[ord::get_db] findMaster $clock_gate_cell]
    set gate_count 0
    foreach inst [$block getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            $inst swapMaster $gate_master
            incr gate_count
        }
    }
    detailed_placement
    puts "cts: $gate_count clock gates now $clock_gate_cell"
}

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -max_skew $clock_max_skew {*}$clock_tree_options

# From here on the mean register arrival is measured on the tree.
set ::clock_tree_built 1

# ------------------------------------------------------------------------------
# SRAM clocks on the register tree
# ------------------------------------------------------------------------------

# Each column of macros on a gate gets one buffer beside its clock pins, or
# one for every sram_macros_per_buffer macros of the column, bottom to top.
set sram_gates {}
dict for {net_name insts} $sram_clocks {
    set net [$block findNet $net_name]
    set columns {}
    set buffers {}
    foreach name $insts {
        set pin [[$block findInst $name] findITerm clk]
        $pin connect $net
        lassign [$pin getAvgXY] found pin_x pin_y
        dict lappend columns $pin_x [list $name $pin_y]
    }
    set chunks {}
    dict for {pin_x members} $columns {
        if {$sram_macros_per_buffer == 0} {
            lappend chunks $pin_x $members
            continue
        }
        set members [lsort -integer -index 1 $members]
        for {set first 0} {$first < [llength $members]} {incr first $sram_macros_per_buffer} {
            lappend chunks $pin_x [lrange $members $first [expr {$first + $sram_macros_per_buffer - 1}]]
        }
    }
    foreach {pin_x members} $chunks {
        set pins [lmap member $members { get_pins "[lindex $member 0]/clk" }]
        set pin_ys [lmap member $members { lindex $member 1 }]
        set y [expr {[tcl::mathop::+ {*}$pin_ys] / double([llength $pin_ys]) / $dbu}]
        set side [expr {[[[[$block findInst [lindex $members 0 0]] getBBox] xMin]] < $pin_x ? 1 : -1}]
        set x [expr {$pin_x / double($dbu) + 3.0 * $side}]
        lappend buffers [insert_buffer -buffer_cell $sram_clock_buffer -load_pins $pins -location [list $x $y] \
                             -buffer_name sram_clock -net_name sram_clock]
    }

    # The gate moves among its column buffers and takes a stronger size, so
    # that little time is spent between it and its SRAMs.
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set gate [$iterm getInst] }
    }
    set gate_x 0
    set gate_y 0
    foreach buffer $buffers {
        lassign [[$block findInst [get_full_name $buffer]] getLocation] buffer_x buffer_y
        set gate_x [expr {$gate_x + $buffer_x / [llength $buffers]}]
        set gate_y [expr {$gate_y + $buffer_y / [llength $buffers]}]
    }
    $gate setLocation [expr {int($gate_x)}] [expr {int($gate_y)}]
    $gate setPlacementStatus PLACED
    $gate swapMaster [[ord::get_db] findMaster $sram_gate_cell]
    lappend sram_gates $gate
}
detailed_placement
estimate_parasitics -placement

# The gates are then moved up the tree, so that their SRAMs are clocked
# sram_clock_lead ahead of the mean register arrival, where the macros' 50 ps
# of hold is met and their read paths gain the same time.
# Only buffers that carry clk qualify: port buffers of the same cells carry
# data, and a gate hung on one would be clocked by it.
set tree_drivers {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $clock_buffers && $master ne $clock_root_buffer} continue
    set output [get_pins -quiet "[string map {\\ {}} [$inst getName]]/Y"]
    if {[llength $output] && [sta::is_clock $output]} { lappend tree_drivers $inst }
}
puts "cts: [llength $tree_drivers] tree buffers to hang SRAM gates on"
if {![llength $tree_drivers]} { error "cts: no clock tree buffers found" }

# Each gate is timed by the mean arrival at its SRAMs, as {input mean}.
proc sram_gate_times {gate} {
    set gate_in [pin_clock_arrival "[string map {\\ {}} [$gate getName]]/CLK" clk func_slow]
    set sram_times {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        foreach load [[[[$iterm getInst] findITerm Y] getNet] getITerms] {
            if {[$load isInputSignal] && [[[$load getInst] getMaster] isBlock]} {
                lappend sram_times [pin_clock_arrival "[string map {\\ {}} [[$load getInst] getName]]/clk" clk func_slow]
            }
        }
    }
    if {![llength $sram_times]} { error "cts: no SRAM clock arrival behind [$gate getName]" }
    return [list $gate_in [expr {[tcl::mathop::+ {*}$sram_times] / [llength $sram_times]}]]
}

if {$sram_gate_hang eq "tap"} {
    # Only nets of the clk tree ahead of every register clock gate qualify,
    # since a gate hung below one would be clocked through its enable, and
    # none of the trunk, whose load every register would wait for.
    set trunk {}
    set net [[$block findBTerm clk] getNet]
    while {1} {
        set loads [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; $iterm getInst }]
        if {[llength $loads] != 1 || [[lindex $loads 0] findITerm Y] eq "NULL"} break
        lappend trunk [lindex $loads 0]
        set net [[[lindex $loads 0] findITerm Y] getNet]
    }
    set taps {}
    foreach driver $tree_drivers {
        if {$driver in $trunk} continue
        set net [[$driver findITerm A] getNet]
        for {set depth 0} {$depth < 64 && $net ne "NULL" && ![llength [$net getBTerms]]} {incr depth} {
            set source "NULL"
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set source [[$iterm getInst] findITerm A] }
            }
            set net [expr {$source eq "NULL" ? "NULL" : [$source getNet]}]
        }
        if {$net ne "NULL" && [lsearch -exact [lmap bterm [$net getBTerms] { $bterm getName }] clk] >= 0} {
            lappend taps $driver
        }
    }
    puts "cts: [llength $taps] of them ahead of the register clock gates and below the trunk"
    if {![llength $taps]} { error "cts: no tree net to hang SRAM gates on" }

    # A wire from the tree took 0.1 to 0.3 ps/um and slowed the cell that
    # drives it, so no estimate serves. Each gate in turn is tried on the nets
    # that an estimate of sram_tap_wire_delay ranks first, and takes the one
    # whose SRAMs then lead by the least above the lead less its tolerance.
    # Six gates on one net made it 25 ps late, so a net takes at most
    # sram_gates_per_tap.
    set low_lead [expr {$sram_clock_lead - $sram_clock_lead_tolerance}]
    set register_mean [mean_clock_arrival clk func_slow]
    set taken {}
    foreach gate $sram_gates {
        lassign [sram_gate_times $gate] gate_in sram_mean
        set wanted [expr {$register_mean - $sram_clock_lead - ($sram_mean - $gate_in)}]
        lassign [$gate getLocation] gate_x gate_y
        set ranked {}
        foreach driver $taps {
            if {[dict exists $taken $driver] && [dict get $taken $driver] >= $sram_gates_per_tap} continue
            set time [pin_clock_arrival "[string map {\\ {}} [$driver getName]]/Y" clk func_slow]
            if {$time eq ""} continue
            lassign [$driver getLocation] x y
            set distance [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / double($dbu)}]
            lappend ranked [list [expr {abs($time + $sram_tap_wire_delay * $distance - $wanted)}] $driver]
        }
        set gate_pin [$gate findITerm CLK]
        set best ""
        foreach entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$sram_gate_tries - 1}]] {
            set driver [lindex $entry 1]
            $gate_pin disconnect
            $gate_pin connect [[$driver findITerm Y] getNet]
            estimate_parasitics -placement
            set lead [expr {$register_mean - [lindex [sram_gate_times $gate] 1]}]
            set fits [expr {$lead >= $low_lead}]
            if {$best eq "" || ($fits && (![lindex $best 2] || $lead < [lindex $best 1])) ||
                (!$fits && ![lindex $best 2] && $lead > [lindex $best 1])} {
                set best [list $driver $lead $fits]
            }
        }
        if {$best eq ""} { error "cts: no tree net for [$gate getName]" }
        set driver [lindex $best 0]
        dict incr taken $driver
        set tree_net [[$driver findITerm Y] getNet]
        $gate_pin disconnect
        $gate_pin connect $tree_net
        puts [format "cts: %s hung on %s (%.1f ps wanted at its input, lead %.1f ps)" \
                  [$gate getName] [$tree_net getName] $wanted [lindex $best 1]]
    }
    estimate_parasitics -placement

    # Gates that lead by too much are then held back by buffers at their clock
    # pins, one a round.
    set high_lead [expr {$sram_clock_lead + $sram_clock_lead_tolerance}]
    for {set round 0} {$round < 8} {incr round} {
        set register_mean [mean_clock_arrival clk func_slow]
        set padded 0
        foreach gate $sram_gates {
            if {$register_mean - [lindex [sram_gate_times $gate] 1] <= $high_lead} continue
            set gate_name [string map {\\ {}} [$gate getName]]
            lassign [$gate getLocation] gate_x gate_y
            insert_buffer -buffer_cell $clock_balance_buffer -load_pins [get_pins $gate_name/CLK] \
                -location [list [expr {$gate_x / double($dbu)}] [expr {$gate_y / double($dbu)}]] \
                -buffer_name sram_gate_delay -net_name sram_gate_delay
            incr padded
        }
        if {!$padded} break
        estimate_parasitics -placement
    }
    set register_mean [mean_clock_arrival clk func_slow]
    foreach gate $sram_gates {
        set lead [expr {$register_mean - [lindex [sram_gate_times $gate] 1]}]
        puts [format "cts: %s, SRAMs lead by %.1f ps%s" [$gate getName] $lead [expr {$lead < $low_lead ? ", too little" : ""}]]
    }
    set sram_passes {}
} else {
    set sram_passes {1 2}
}

# A second pass corrects each gate by what its wire from the tree took in the
# first, which the first pass could only estimate (0.05 ps/um).
set wire_delay {}
foreach pass $sram_passes {
    set register_mean [mean_clock_arrival clk func_slow]
    foreach gate $sram_gates {
        set gate_name [string map {\\ {}} [$gate getName]]
        set gate_in [pin_clock_arrival $gate_name/CLK clk func_slow]
        set sram_times {}
        foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
            if {![$iterm isInputSignal]} continue
            foreach load [[[[$iterm getInst] findITerm Y] getNet] getITerms] {
                if {[$load isInputSignal] && [[[$load getInst] getMaster] isBlock]} {
                    lappend sram_times [pin_clock_arrival "[string map {\\ {}} [[$load getInst] getName]]/clk" clk func_slow]
                }
            }
        }
        set behind [expr {[tcl::mathop::+ {*}$sram_times] / [llength $sram_times] - $gate_in}]
        set wanted [expr {$register_mean - $sram_clock_lead - $behind}]

        lassign [$gate getLocation] gate_x gate_y
        if {$pass == 2} {
            foreach iterm [[[$gate findITerm CLK] getNet] getITerms] {
                if {[$iterm isOutputSignal]} { set driver $iterm }
            }
            lassign [[$driver getInst] getLocation] x y
            set distance [expr {max(1.0, (abs($x - $gate_x) + abs($y - $gate_y)) / double($dbu))}]
            set tap [pin_clock_arrival "[string map {\\ {}} [[$driver getInst] getName]]/Y" clk func_slow]
            dict set wire_delay $gate [expr {max(0.0, ($gate_in - $tap) / $distance)}]
        }
        set per_um [expr {[dict exists $wire_delay $gate] ? [dict get $wire_delay $gate] : 0.05}]

        set best ""
        set best_cost 1e9
        foreach driver $tree_drivers {
            set time [pin_clock_arrival "[string map {\\ {}} [$driver getName]]/Y" clk func_slow]
            if {$time eq ""} continue
            lassign [$driver getLocation] x y
            set distance [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / double($dbu)}]
            set cost [expr {abs($time + $per_um * $distance - $wanted) + 0.02 * $distance}]
            if {$cost < $best_cost} { set best $driver; set best_cost $cost }
        }
        if {$best eq ""} { error "cts: no tree net for [$gate getName]" }
        set tree_net [[$best findITerm Y] getNet]
        set gate_pin [$gate findITerm CLK]
        $gate_pin disconnect
        $gate_pin connect $tree_net
        puts [format "cts: pass %d, %s hung on %s (%.1f ps wanted at its input, %.1f ps behind it)" \
                  $pass [$gate getName] [$tree_net getName] $wanted $behind]
    }
    estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# Insertion target of axi_clk
# ------------------------------------------------------------------------------

# Crossings between the domains are timed within one core period, so the
# smaller axi_clk tree is delayed at its root to the latency of the clk tree.
# Where the trees have insertion targets, each is delayed at its port toward
# its own, taken on placement as the target plus what routing has been seen to
# take off the estimate. The ECO stage trims both on the routed layout.
if {[dict size $clock_insertion_target]} {
    foreach clock {clk axi_clk} {
        set wanted [expr {[dict get $clock_insertion_target $clock func_slow] + [dict get $clock_routing_gain $clock]}]
        set balance_count 0
        while {[mean_clock_arrival $clock func_slow] < $wanted - $clock_balance_tolerance} {
            insert_buffer -buffer_cell $clock_balance_buffer -net [[$block findBTerm $clock] getNet] \
                -buffer_name ${clock}_delay -net_name ${clock}_delay
            estimate_parasitics -placement
            if {[incr balance_count] > 40} { error "cts: $clock tree does not reach its target" }
        }
        puts [format "cts: %d buffers ahead of the %s tree, latency %.1f ps against %.1f ps" $balance_count \
                  $clock [mean_clock_arrival $clock func_slow] $wanted]
    }
} else {
    set balance_count 0
    while {[mean_clock_arrival clk func_slow] - [mean_clock_arrival axi_clk func_slow] > $clock_balance_tolerance} {
        insert_buffer -buffer_cell $clock_balance_buffer -net [[$block findBTerm axi_clk] getNet] \
            -buffer_name axi_clk_delay -net_name axi_clk_delay
        estimate_parasitics -placement
        if {[incr balance_count] > 40} { error "cts: axi_clk tree does not reach the clk latency" }
    }
    puts [format "cts: %d buffers ahead of the axi_clk tree, latency %.1f ps against %.1f ps" $balance_count \
              [mean_clock_arrival axi_clk func_slow] [mean_clock_arrival clk func_slow]]
}
detailed_placement

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

# Port budgets count from the mean arrival of the tree, so the constraints
# are read again now that it stands.
read_constraints

estimate_parasitics -placement
clock_report cts_tree
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement

# The spare flops and their gates are held from here on. Held before the
# repair, they left a hold miss of 1.2 ps on a scan link beside a spare flop,
# since no buffer can be put at a pin of a cell under dont_touch.
if {$spare_fabric} {
    source $flow_root/flow/spare.tcl
    spare_hold_clocked
}
check_placement

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

write_db  $build_dir/cts.odb
write_def $build_dir/cts.def
estimate_parasitics -placement
stage_report cts
clock_report cts
