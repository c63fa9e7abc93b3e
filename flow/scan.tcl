# ------------------------------------------------------------------------------
# scan.tcl     scan flop swap and chain stitching
# ------------------------------------------------------------------------------
#
# scan_replace_flops runs after the floorplan, scan_stitch_chains after a first
# global placement (in stepping B after the timing-driven one).

proc scan_net_of {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { return "NULL" }
    return [$iterm getNet]
}

# ------------------------------------------------------------------------------
# Flop swap
# ------------------------------------------------------------------------------

# The SDFH twin has the extra pins SE and SI, which odb's swapMaster refuses, so
# each flop is made again under its own name with the same nets.
proc scan_replace_flops {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable [$block findNet scan_en]
    if {$enable eq "NULL"} { error "scan: no net scan_en" }

    set swapped 0
    foreach inst [$block getInsts] {
        set from [[$inst getMaster] getName]
        if {![dict exists $::scan_flop_map $from]} continue
        set twin [$db findMaster [dict get $::scan_flop_map $from]]
        if {$twin eq "NULL"} { error "scan: no master [dict get $::scan_flop_map $from]" }

        set name [$inst getName]
        set nets {}
        foreach pin {CLK D QN} { dict set nets $pin [scan_net_of $inst $pin] }
        odb::dbInst_destroy $inst

        set flop [odb::dbInst_create $block $twin $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
        }
        [$flop findITerm SE] connect $enable
        incr swapped
    }

    set left 0
    foreach inst [$block getInsts] {
        if {[string match DFF* [[$inst getMaster] getName]]} { incr left }
    }
    puts "scan: $swapped flops swapped for their SDFH twins, $left plain flops left"
    if {$left > 0} { error "scan: $left flops have no scan twin" }
    return $swapped
}

# ------------------------------------------------------------------------------
# Clock domain of a flop
# ------------------------------------------------------------------------------

# Walks back from a clock pin through buffers, inverters and clock gates to the
# port that feeds it.
proc scan_clock_root {inst} {
    set net [scan_net_of $inst CLK]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm; break }
        }
        if {$driver eq "NULL"} { return "" }
        set cell [$driver getInst]
        set input [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]
        set net [scan_net_of $cell $input]
    }
    return ""
}

# ------------------------------------------------------------------------------
# Chain stitching
# ------------------------------------------------------------------------------

proc scan_port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "scan: no port $name" }
    return $bterm
}

# Cells left with an output that nothing reads, such as the tie and buffer that
# held scan_out low, are removed.
proc scan_remove_dead_driver {net} {
    if {$net eq "NULL"} return
    if {[llength [$net getBTerms]] > 0} return
    set driver "NULL"
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } elseif {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads > 0 || $driver eq "NULL"} return
    set inputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    foreach input $inputs { scan_remove_dead_driver $input }
}

# Registers of clk go into the core chains by horizontal bands, those of
# axi_clk into their own chains, each ordered from west to east.
proc scan_stitch_chains {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    set flops {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set root [scan_clock_root $inst]
        if {$root ni {clk axi_clk}} { error "scan: [$inst getName] is clocked from '$root'" }
        lassign [$inst getLocation] x y
        dict lappend flops $root [list $inst $x $y]
    }

    set axi_chains $::scan_axi_chains
    set core_chains {}
    for {set chain 0} {$chain < $::scan_chain_count} {incr chain} {
        if {$chain ni $axi_chains} { lappend core_chains $chain }
    }

    set members {}
    foreach {root chains} [list clk $core_chains axi_clk $axi_chains] {
        if {![dict exists $flops $root]} continue
        set sorted [lsort -integer -index 2 [dict get $flops $root]]
        set count [llength $sorted]
        set bands [llength $chains]
        for {set band 0} {$band < $bands} {incr band} {
            set first [expr {$band * $count / $bands}]
            set last [expr {($band + 1) * $count / $bands - 1}]
            set band_flops [lsort -integer -index 1 [lrange $sorted $first $last]]
            if {$::scan_branch_order} { set band_flops [scan_order_by_branch $band_flops] }
            dict set members [lindex $chains $band] $band_flops
        }
    }

    set lengths {}
    dict for {chain band_flops} $members {
        set previous [[scan_port_net $block "scan_in\[$chain\]"] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_in_$chain"]
            [scan_port_net $block "scan_in\[$chain\]"] connect $previous
        }
        foreach entry $band_flops {
            set flop [lindex $entry 0]
            [$flop findITerm SI] connect $previous
            set previous [scan_net_of $flop QN]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "[$flop getName]_scan"]
                [$flop findITerm QN] connect $previous
            }
        }
        set out [scan_port_net $block "scan_out\[$chain\]"]
        set old [$out getNet]
        $out disconnect
        $out connect $previous
        scan_remove_dead_driver $old
        lappend lengths [llength $band_flops]
    }

    puts "scan: [dict size $members] chains stitched, lengths $lengths"
    if {$::scan_branch_order} {
        set changes 0
        dict for {chain band_flops} $members {
            set previous ""
            foreach entry $band_flops {
                set branch [[scan_net_of [lindex $entry 0] CLK] getName]
                if {$previous ne "" && $branch ne $previous} { incr changes }
                set previous $branch
            }
        }
        puts "scan: $changes changes of clock branch along the chains"
    }
    return $members
}

# The flops of a band go one clock branch (the net at their clock pins) at a
# time, the branches by their mean x from west to east, each run turning back
# where the last ended.
proc scan_order_by_branch {band_flops} {
    set runs {}
    foreach entry $band_flops {
        set net [scan_net_of [lindex $entry 0] CLK]
        if {$net eq "NULL"} { error "scan: [[lindex $entry 0] getName] has no clock net" }
        dict lappend runs [$net getName] $entry
    }
    set keyed {}
    dict for {branch entries} $runs {
        set sum 0.0
        foreach entry $entries { set sum [expr {$sum + [lindex $entry 1]}] }
        lappend keyed [list [expr {$sum / [llength $entries]}] $entries $branch]
    }

    # A chain neither starts nor ends on a spare flop, because its ends are
    # port paths, which sign-off holds near the mean clock arrival.
    set keyed [lsort -real -index 0 $keyed]
    set inner [lsearch -all -not -glob [lmap run $keyed { lindex $run 2 }] spare_*]
    if {[llength $inner] > 1} {
        set first [lindex $inner 0]
        set last [lindex $inner end]
        set keyed [concat [lrange $keyed $first $first] [lrange $keyed 0 $first-1] \
                          [lrange $keyed $first+1 $last-1] [lrange $keyed $last+1 end] [lrange $keyed $last $last]]
    }

    set ordered {}
    set backward 0
    foreach run $keyed {
        set entries [lsort -integer -index 1 [lindex $run 1]]
        if {$backward} { set entries [lreverse $entries] }
        lappend ordered {*}$entries
        set backward [expr {!$backward}]
    }
    return $ordered
}

# ------------------------------------------------------------------------------
# Chain description
# ------------------------------------------------------------------------------

# One line a chain, traced back from its scan_out port: index, clock domain,
# length, inverting cells (flops through QN and inverters), then the flops
# from scan_in to scan_out.
proc scan_write_chains {path} {
    set block [ord::get_db_block]
    set out [open $path w]
    puts $out "# generated by the flow from the final layout: index domain length inverting flops"
    for {set chain 0} {$chain < $::scan_chain_count} {incr chain} {
        set net [[scan_port_net $block "scan_out\[$chain\]"] getNet]
        set flops {}
        set inverting 0
        while {1} {
            if {[lsearch -exact [lmap bterm [$net getBTerms] { $bterm getName }] "scan_in\[$chain\]"] >= 0} break
            set driver "NULL"
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver $iterm }
            }
            if {$driver eq "NULL"} { error "scan: chain $chain breaks at net [$net getName]" }
            set inst [$driver getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDF* $master]} {
                lappend flops [string map {\\ {}} [$inst getName]]
                set last_flop $inst
                if {[[$driver getMTerm] getName] eq "QN"} { incr inverting }
                set net [scan_net_of $inst SI]
            } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
                if {[regexp {^(INV|CKINV)} $master]} { incr inverting }
                set net [scan_net_of $inst A]
            } else {
                error "scan: chain $chain passes [$inst getName] ($master)"
            }
            if {$net eq "NULL"} { error "scan: chain $chain has an open input" }
        }
        set flops [lreverse $flops]
        if {![llength $flops]} { error "scan: chain $chain holds no flop" }
        set domain [scan_clock_root $last_flop]
        puts $out [join [concat $chain $domain [llength $flops] $inverting $flops] " "]
    }
    close $out
}
