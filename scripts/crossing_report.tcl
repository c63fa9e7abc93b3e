# ------------------------------------------------------------------------------
# crossing_report.tcl     worst slack of clock crossings and port groups
# ------------------------------------------------------------------------------

set root [file normalize [file dirname [info script]]/..]
source $root/flow/settings.tcl

foreach name {CROSS_CORNER CROSS_SDC CROSS_DEF CROSS_SPEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "crossing_report: FAIL, $name is not set"
        exit 1
    }
}
set corner $::env(CROSS_CORNER)
foreach name {CROSS_SDC CROSS_DEF CROSS_SPEF} {
    if {![file readable $::env($name)]} {
        puts "crossing_report: FAIL, $name $::env($name) cannot be read"
        exit 1
    }
}

# ------------------------------------------------------------------------------
# Libraries, layout, constraints and parasitics
# ------------------------------------------------------------------------------

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
set corner_libs [lsort [glob -nocomplain $kit_dir/lib/asap7sc7p5t_*VT_${corner}_nldm_*.lib]]
if {[llength $corner_libs] == 0} {
    puts "crossing_report: FAIL, no Liberty for corner $corner in $kit_dir/lib"
    exit 1
}
foreach lib [concat $corner_libs $macro_libs] { read_liberty $lib }
read_def $::env(CROSS_DEF)

set ::clock_tree_built 1
read_sdc $::env(CROSS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CROSS_SPEF)

# ------------------------------------------------------------------------------
# Worst paths
# ------------------------------------------------------------------------------

set failures 0

# Worst path of a search, as slack in ps, start and end; a search that finds no
# path counts as a failure of the report.
proc worst {label delay args} {
    set paths [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 {*}$args]
    set best ""
    foreach path $paths {
        set slack [get_property $path slack]
        if {$best eq "" || $slack < [lindex $best 0]} {
            set best [list $slack [get_full_name [get_property $path startpoint]] \
                                  [get_full_name [get_property $path endpoint]]]
        }
    }
    if {$best eq ""} {
        puts [format "%-28s %-5s no path" $label $delay]
        incr ::failures
        return
    }
    lassign $best slack start end
    puts [format "%-28s %-5s %8.1f ps  %s -> %s" $label $delay $slack $start $end]
}

# Register to register only: the ports of each clock have groups of their own.
puts "crossings at $corner"
foreach {launch capture} {clk axi_clk axi_clk clk} {
    set starts [all_registers -clock $launch -clock_pins]
    set ends   [all_registers -clock $capture -data_pins]
    foreach delay {max min} {
        worst "$launch to $capture" $delay -from $starts -to $ends
    }
}

puts "port groups at $corner"
set output_groups {
    rpt_*      {rpt_valid rpt_data[*]}
    pix_ready  {pix_ready}
    s_axi_*    {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid
                s_axi_rdata[*] s_axi_rresp[*]}
    irq        {irq}
    scan_out   {scan_out[*]}
}
# scan_en is held by case analysis in the functional mode, so it has no group.
set input_groups {
    pix_*      {pix_valid pix_data[*] pix_sof pix_eol pix_eof pix_cam[*]}
    rpt_ready  {rpt_ready}
    s_axi_*    {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready
                s_axi_arvalid s_axi_araddr[*] s_axi_rready}
    axi_rst_n  {axi_rst_n}
    rst_n      {rst_n}
    scan_in    {scan_in[*]}
}
foreach {group names} $output_groups {
    foreach delay {max min} { worst "$group (out)" $delay -to [get_ports $names] }
}
foreach {group names} $input_groups {
    foreach delay {max min} { worst "$group (in)" $delay -from [get_ports $names] }
}

if {$failures} {
    puts "crossing_report: FAIL, $failures searches found no path"
    exit 1
}
puts "crossing_report: PASS"
exit 0
