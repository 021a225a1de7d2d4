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

# port classes, by glob on the port name
set input_classes {
    axi_in s_axi_* phy_rx phy_rx_data* ring_in ring_in_* scan_in scan_in* resets *_rst_n test_mode test_mode scan_en scan_en
}
set output_classes {
    axi_out s_axi_* mbox_irq mbox_irq phy_tx phy_tx_data* ring_out ring_out_* scan_out scan_out*
}

proc port_class {classes name} {
    foreach {class pattern} $classes {
        if {[string match $pattern $name]} {
            return $class
        }
    }
    return ""
}

proc clock_name {clock} {
    if {$clock eq "NULL" || $clock eq ""} {
        return none
    }
    return [get_name $clock]
}

# the worst path into every endpoint in each path group, kept where it starts or ends at a port, by
# class, launch and capture clock and by whether a set_max_delay or the clocks time it
# one search over every endpoint, since a search from a class's ports under the flow constraints
# did not end within 20 minutes; a port's path shows where it is the worst at its endpoint, which it
# is at the port registers and at the output ports
set file [open $out.partial w]
foreach delay {max min} {
    set worst {}
    foreach path_end [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1] {
        set start [get_full_name [get_property $path_end startpoint]]
        set end [get_full_name [get_property $path_end endpoint]]
        set class ""
        if {[string first / $start] < 0} {
            set class [port_class $input_classes $start]
            set point $end
        }
        if {$class eq "" && [string first / $end] < 0} {
            set class [port_class $output_classes $end]
            set point $start
        }
        if {$class eq ""} {
            continue
        }
        set key [list $class [clock_name [get_property $path_end startpoint_clock]] [clock_name [get_property $path_end endpoint_clock]] \
            [expr {[$path_end is_path_delay] ? "max_delay" : "clocked"}]]
        set slack [sta::time_sta_ui [$path_end slack]]
        if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
            dict set worst $key [list $slack [sta::time_sta_ui [$path_end data_arrival_time]] \
                [sta::time_sta_ui [$path_end data_required_time]] $point]
        }
    }
    foreach {class pattern} [concat $input_classes $output_classes] {
        set found 0
        dict for {key figures} $worst {
            lassign $key key_class launch capture kind
            if {$key_class ne $class} {
                continue
            }
            set found 1
            lassign $figures slack arrival required point
            puts $file [format "%-9s %-4s %-16s %-16s %-9s slack %8.1f arrival %8.1f required %8.1f  %s" \
                $class $delay $launch $capture $kind $slack $arrival $required $point]
        }
        if {!$found} {
            puts $file [format "%-9s %-4s %-16s %-16s %-9s" $class $delay none none untimed]
        }
    }
}
close $file
file rename -force $out.partial $out
