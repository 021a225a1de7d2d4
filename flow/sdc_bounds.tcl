source $::env(FLOW_DIR)/lib/platform.tcl
source $::env(FLOW_DIR)/lib/stage.tcl
source $::env(FLOW_DIR)/backend.tcl
source $::env(BLOCK_DIR)/setup.tcl
set out $::env(BOUNDS_OUT)
file mkdir [file dirname $out]
source $platform_dir/liberty_suppressions.tcl
read_db $::env(BOUNDS_DB)

read_corners
read_spef -corner [dict keys $corners] $::env(BOUNDS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(BOUNDS_SDC)

# port classes
set inputs [dict create \
    axi_in [get_ports -filter "direction == input" s_axi_*] \
    phy_rx [get_ports phy_rx_data*] \
    ring_in [get_ports ring_in_*] \
    scan_in [get_ports scan_in*] \
    resets [get_ports *_rst_n] \
    test_mode [get_ports test_mode] \
    scan_en [get_ports scan_en]]
set outputs [dict create \
    axi_out [get_ports -filter "direction == output" s_axi_*] \
    mbox_irq [get_ports mbox_irq] \
    phy_tx [get_ports phy_tx_data*] \
    ring_out [get_ports ring_out_*] \
    scan_out [get_ports scan_out*]]

# the worst path of each class for each pair of launch and capture clocks, and whether a
# set_max_delay or the clocks time it
# inputs are found through their port nets, since a search from the ports under the flow constraints,
# where scan_en selects the clocks ahead of the reference pins, did not end within 20 minutes
proc clock_name {clock} {
    if {$clock eq "NULL" || $clock eq ""} {
        return none
    }
    return [get_name $clock]
}

proc class_paths {file class direction ports delay} {
    set found 0
    set nets [get_nets [lmap port $ports { get_full_name $port }]]
    foreach clock [all_clocks] {
        if {$direction eq "from"} {
            set path_ends [find_timing_paths -through $nets -to $clock -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
        } else {
            set path_ends [find_timing_paths -from $clock -to $ports -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
        }
        foreach path_end $path_ends {
            set found 1
            set launch [clock_name [get_property $path_end startpoint_clock]]
            set capture [clock_name [get_property $path_end endpoint_clock]]
            set kind [expr {[$path_end is_path_delay] ? "max_delay" : "clocked"}]
            set point [expr {$direction eq "from" ? [get_full_name [get_property $path_end endpoint]] : \
                [get_full_name [get_property $path_end startpoint]]}]
            puts $file [format "%-9s %-4s %-16s %-16s %-9s slack %8.1f arrival %8.1f required %8.1f  %s" \
                $class $delay $launch $capture $kind [sta::time_sta_ui [$path_end slack]] \
                [sta::time_sta_ui [$path_end data_arrival_time]] [sta::time_sta_ui [$path_end data_required_time]] $point]
        }
    }
    if {!$found} {
        puts $file [format "%-9s %-4s %-16s %-16s %-9s" $class $delay none none untimed]
    }
    flush $file
}

set file [open $out.partial w]
foreach delay {max min} {
    dict for {class ports} $inputs {
        class_paths $file $class from $ports $delay
    }
    dict for {class ports} $outputs {
        class_paths $file $class to $ports $delay
    }
}
close $file
file rename -force $out.partial $out
