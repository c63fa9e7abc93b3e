# ------------------------------------------------------------------------------
# floorplan.tcl     outline, macro columns, taps and pins
# ------------------------------------------------------------------------------

set flow_stage floorplan
source [file dirname [info script]]/setup.tcl
source $flow_root/flow/scan.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} { expr {$value / double($::dbu)} }
proc snap {value grid} { expr {round($value / $grid) * $grid} }
proc snap_down {value grid} { expr {floor($value / $grid + 1e-9) * $grid} }

# ------------------------------------------------------------------------------
# Areas from the netlist
# ------------------------------------------------------------------------------

set cell_area   0.0
set macro_area  0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    set name [$master getName]
    if {[dict exists $scan_flop_map $name]} {
        set twin [$db findMaster [dict get $scan_flop_map $name]]
        set scan_growth [expr {$scan_growth + [um [$twin getWidth]] * [um [$twin getHeight]] - $area}]
    }
}

# Taps are counted as one every tap_distance along each row.
set tap_master [$db findMaster $tap_cell]
set tap_share  [expr {[um [$tap_master getWidth]] / $tap_distance}]

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

set needed [expr {$cell_area + $scan_growth + $macro_area}]
set core_area [expr {($needed - $tap_share * $macro_area) / ($target_utilization - $tap_share)}]
set derived_width  [snap [expr {sqrt($core_area * $aspect_width / $aspect_height)}] $site_width]
set derived_height [snap [expr {$core_area / $derived_width}] $row_height]

puts "floorplan: outline derivation"
puts [format "  standard cells      %10.1f um2" $cell_area]
puts [format "  scan flop growth    %10.1f um2" $scan_growth]
puts [format "  macros              %10.1f um2" $macro_area]
puts [format "  taps, share of rows %10.4f" $tap_share]
puts [format "  core at %.0f%%        %10.1f um2" [expr {100 * $target_utilization}] $core_area]
puts [format "  derived core        %10.3f x %.3f um (%.3f:1)" $derived_width $derived_height \
          [expr {$derived_width / $derived_height}]]

if {[llength $frozen_core_size] == 2} {
    lassign $frozen_core_size core_width core_height
    puts [format "  frozen core         %10.3f x %.3f um" $core_width $core_height]
} else {
    set core_width  $derived_width
    set core_height $derived_height
}

set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
initialize_floorplan -site $site_name \
    -die_area [list 0 0 [expr {$core_x1 + $core_margin}] [expr {$core_y1 + $core_margin}]] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $track_script

# ------------------------------------------------------------------------------
# Macros by group
# ------------------------------------------------------------------------------

set macros {}
foreach {group master pattern} $macro_groups {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        if {[regexp $pattern [string map {\\ {}} [$inst getName]] -> index]} { dict set macros $group $index $inst }
    }
}
set placed_count 0
foreach column $floorplan_columns {
    lassign $column name kind group indices
    if {$kind ne "macro"} continue
    foreach index $indices {
        if {![dict exists $macros $group $index]} { error "floorplan: column $name has no macro $group $index" }
    }
    incr placed_count [llength $indices]
}
set macro_count 0
foreach inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { incr macro_count } }
if {$placed_count != $macro_count} {
    error "floorplan: the columns hold $placed_count macros, the netlist has $macro_count"
}

# ------------------------------------------------------------------------------
# Column widths
# ------------------------------------------------------------------------------

set fixed_width 0.0
set widths {}
foreach column $floorplan_columns {
    lassign $column name kind group indices
    if {$kind eq "macro"} {
        set width 0.0
        foreach index $indices {
            set width [expr {max($width, [um [[[dict get $macros $group $index] getMaster] getWidth]])}]
        }
        set width [expr {ceil(($width + $macro_column_margin) / $site_width - 1e-9) * $site_width}]
    } elseif {$group ne "*"} {
        set width [snap $group $site_width]
    } else {
        set width $group
    }
    dict set widths $name $width
    if {$width ne "*"} { set fixed_width [expr {$fixed_width + $width}] }
}
set filler_width [snap_down [expr {$core_width - $fixed_width}] $site_width]
if {$filler_width < 2 * $row_halo} {
    error [format "floorplan: the columns need %.1f um of the %.1f um core; redraw the floorplan" \
               $fixed_width $core_width]
}

# ------------------------------------------------------------------------------
# Macro placement
# ------------------------------------------------------------------------------

# Macro origins stand on multiples of 48 nm, so that their M4 pins in R0 and MY
# lie on the M4 tracks.
set pin_grid 0.048
set plan_file [open $build_dir/floorplan_plan.txt w]
puts $plan_file "# generated by flow/floorplan.tcl: columns and macros as placed, in um"
puts $plan_file [format "core %.3f %.3f %.3f %.3f" $core_x0 $core_y0 $core_x1 $core_y1]

set x $core_x0
puts "floorplan: columns"
foreach column $floorplan_columns {
    lassign $column name kind group indices side
    set width [dict get $widths $name]
    if {$width eq "*"} { set width $filler_width }
    set x_end [expr {$x + $width}]
    puts [format "  %-8s %-7s %8.3f to %8.3f um" $name $kind $x $x_end]
    puts $plan_file [format "column %s %s %.3f %.3f %s" $name $kind $x $x_end [expr {$kind eq "macro" ? $side : "-"}]]

    if {$kind eq "macro"} {
        set orient [expr {$side eq "west" ? "R0" : "MY"}]
        set stack [expr {($macro_stack_gap) * ([llength $indices] - 1)}]
        foreach index $indices {
            set stack [expr {$stack + [um [[[dict get $macros $group $index] getMaster] getHeight]]}]
        }
        set y [snap [expr {$core_y0 + ($core_height - $stack) / 2}] $pin_grid]
        foreach index $indices {
            set inst [dict get $macros $group $index]
            set master [$inst getMaster]
            set macro_x [expr {$side eq "west" ? $x : $x_end - [um [$master getWidth]]}]
            place_macro -macro_name [$inst getName] -location [list $macro_x $y] -orientation $orient
            puts $plan_file "macro [string map {\\ {}} [$inst getName]] $name $group $index $orient"
            set y [expr {$y + [um [$master getHeight]] + $macro_stack_gap}]
        }
    }
    set x $x_end
}
close $plan_file

# ------------------------------------------------------------------------------
# Rows and taps
# ------------------------------------------------------------------------------

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $row_halo -halo_width_y $row_halo

# The tap step leaves row segments under 14 um beside macros bare, and their
# cells would then lie beyond the 30 um tap distance. Each gets a tap of its own.
set taps {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_cell} { lappend taps [$inst getBBox] }
}
set tap_width [$tap_master getWidth]
set added 0
set short_rows 0
set covered_rows 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_x0 [$box xMin]
    set row_x1 [$box xMax]
    set row_y  [$box yMin]
    if {[um [expr {$row_x1 - $row_x0}]] >= $short_row_segment} continue
    incr short_rows
    set covered 0
    foreach tap $taps {
        if {[$tap yMin] == $row_y && [$tap xMin] >= $row_x0 && [$tap xMax] <= $row_x1} { set covered 1; break }
    }
    if {$covered} { incr covered_rows; continue }
    set site [[$row getSite] getWidth]
    set tap_x [expr {$row_x0 + (($row_x1 - $row_x0 - $tap_width) / 2 / $site) * $site}]
    set tap [odb::dbInst_create $block $tap_master "TAP_SHORT_$added"]
    $tap setOrient [$row getOrient]
    $tap setLocation $tap_x $row_y
    $tap setPlacementStatus FIXED
    incr added
}
puts "floorplan: $short_rows row segments under $short_row_segment um, $covered_rows with a tap or tap end cap, $added taps added"

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

proc port_names {patterns} {
    set names {}
    foreach port [get_ports $patterns] { lappend names [get_full_name $port] }
    return [lsort -dictionary $names]
}

# The grade draws the pins of release 1.1 from its final layout, so that it
# drops into the same slot.
if {$pin_placement ne ""} {
    source $flow_root/$pin_placement
} else {
    # Scan ports are fixed one to a band of the west and east edges, the bands in
    # which their chains are stitched after the first placement.
    set die_x1 [expr {$core_x1 + $core_margin}]
    set m6_pitch 0.064
    set m6_offset 0.016
    for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
        set y [expr {$core_y0 + ($chain + 0.5) * $core_height / $scan_chain_count}]
        set y [expr {$m6_offset + round(($y - $m6_offset) / $m6_pitch) * $m6_pitch}]
        place_pin -pin_name "scan_in\[$chain\]" -layer $pin_layer_horizontal -location [list 0 $y] -force_to_die_boundary
        place_pin -pin_name "scan_out\[$chain\]" -layer $pin_layer_horizontal -location [list $die_x1 $y] -force_to_die_boundary
    }

    set middle [expr {($core_y0 + $core_y1) / 2}]
    set pixel_low  [expr {$middle - $pixel_span / 2}]
    set pixel_high [expr {$middle + $pixel_span / 2}]
    set west_names [lsearch -all -inline -not -glob [port_names $west_pins] scan_in*]
    set east_names [lsearch -all -inline -not -glob [port_names $east_pins] scan_out*]
    set_io_pin_constraint -pin_names [port_names $pixel_pins] -region left:$pixel_low-$pixel_high
    set_io_pin_constraint -pin_names $west_names -region left:*
    set_io_pin_constraint -pin_names $east_names -region right:*
    place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 4
}

# ------------------------------------------------------------------------------
# Grid and scan flops
# ------------------------------------------------------------------------------

source $flow_root/flow/pdn.tcl
scan_replace_flops
global_connect

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

report_design_area
write_db  $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
