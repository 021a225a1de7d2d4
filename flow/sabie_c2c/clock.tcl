source $::env(FLOW_DIR)/lib/platform.tcl
source $::env(FLOW_DIR)/lib/stage.tcl
source $::env(FLOW_DIR)/lib/timing.tcl
source $::env(FLOW_DIR)/scan.tcl
source $::env(FLOW_DIR)/backend.tcl
source $::env(BLOCK_DIR)/setup.tcl
set build_dir $::env(BUILD_DIR)
set flow_sdc $::env(FLOW_SDC)
stage_begin clock
set_thread_count $::env(FLOW_THREADS)

source $platform_dir/liberty_suppressions.tcl
read_db $build_dir/3_place.odb
read_corners
set block [ord::get_db_block]

# port clocks only; the leg clocks on the mux inputs share the mux output nets, which the tree
# builder rejects as overlapping clocks (CTS-0114), so the flow sdc is read once the tree stands
set constraints_dir [file dirname $flow_sdc]
read_sdc $constraints_dir/sabie_c2c_clocks.sdc
read_sdc $constraints_dir/sabie_c2c_ports.sdc
set_wire_parasitics
set_routing_layers -signal [join $signal_layers -] -clock M4-M6
set_dont_use $place_dont_use

proc is_clock_gate {inst} {
    return [string match ICG* [[$inst getMaster] getName]]
}

proc is_sink {iterm} {
    set inst [$iterm getInst]
    return [expr {[$iterm isInputSignal] && ([[$inst getMaster] isBlock] || ([is_register [$inst getMaster]] &&
        [[$iterm getMTerm] getName] eq "CLK"))}]
}

# register and macro clock pins below a net, through buffers, inverters and, with gates set,
# clock gates
proc tree_sinks {net gates} {
    set sinks {}
    set nets [list $net]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[is_sink $iterm]} {
                lappend sinks $iterm
                continue
            }
            if {![$iterm isInputSignal] || [[$inst getMaster] isBlock] || [is_register [$inst getMaster]]} {
                continue
            }
            set master [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
            set follow [expr {[is_clock_gate $inst] ? $gates && [[$iterm getMTerm] getName] eq "CLK" :
                [llength $master] > 0 && ([get_property $master is_buffer] || [get_property $master is_inverter])}]
            if {$follow} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return $sinks
}

proc pin_location {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# clock cells are slvt, whose shorter delays keep the insertion of the pulse and shift legs, which
# pass the occ's pulse gate and scan mux as well, within the cap
set clock_vt SL

# clock roots: each occ and test mux moves as a group to the centroid of the registers and macros
# that its mux output clocks, gated ones included, so that the tree below it is as short as the
# spread of its domain allows
set clock_roots {
    core_clk u_occ_a u_occ_a.u_mode_mux.u_mux
    link_clk u_occ_b u_occ_b.u_mode_mux.u_mux
    rx_clk u_rx_test_mux u_rx_test_mux.u_mux
    ring_clk u_ring_test_mux u_ring_test_mux.u_mux
}
set root_report [open [report_file clock_roots.txt] w]
puts $root_report [format "%-10s %-34s %8s %10s %10s %10s %10s" clock root sinks from_x from_y to_x to_y]
foreach {clock group root_name} $clock_roots {
    set root [$block findInst $root_name]
    set root_net [[$root findITerm Y] getNet]
    set sinks [tree_sinks $root_net 1]
    set sum_x 0.0
    set sum_y 0.0
    foreach sink $sinks {
        lassign [pin_location $sink] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set target_x [expr {round($sum_x / [llength $sinks])}]
    set target_y [expr {round($sum_y / [llength $sinks])}]
    lassign [$root getLocation] root_x root_y
    foreach inst [$block getInsts] {
        if {[string match $group.* [$inst getName]]} {
            set master [[$inst getMaster] getName]
            if {[regexp {^(AO22|ICG)[^_]*_ASAP7_75t_} $master]} {
                $inst swapMaster [[ord::get_db] findMaster [regsub {_[A-Z]+$} $master _$clock_vt]]
            }
            lassign [$inst getLocation] x y
            $inst setLocation [expr {$x + $target_x - $root_x}] [expr {$y + $target_y - $root_y}]
            $inst setPlacementStatus PLACED
        }
    }
    puts $root_report [format "%-10s %-34s %8d %10.2f %10.2f %10.2f %10.2f" $clock $root_name [llength $sinks] \
        [microns $root_x] [microns $root_y] [microns $target_x] [microns $target_y]]
}
close $root_report

# port nets: a root moved more than 20 um from its clock port gets a buffer beside it, since the
# port's driver cannot give the occ's clock pins a sharp edge over that wire
foreach {clock group root_name} $clock_roots {
    set port_box [[$block findBTerm $clock] getBBox]
    lassign [[$block findInst $root_name] getLocation] x y
    if {abs($x - [$port_box xCenter]) + abs($y - [$port_box yCenter]) > [dbu 20.0]} {
        insert_buffer -buffer_cell BUFx12_ASAP7_75t_$clock_vt -net [get_nets $clock] \
            -location [list [microns $x] [microns $y]] -buffer_name clkbuf_port_$clock -net_name clknet_port_$clock
    }
}

proc split_sinks {sinks limit span} {
    set xs [lmap sink $sinks { lindex $sink 0 }]
    set ys [lmap sink $sinks { lindex $sink 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $sinks] <= $limit && $width + $height <= $span} {
        return [list $sinks]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $sinks]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_sinks [lrange $sorted 0 $half-1] $limit $span] [split_sinks [lrange $sorted $half end] $limit $span]]
}

# clock gates: each gate inside a domain is copied until no copy drives more than gate_fanout
# registers spread over more than gate_span of width and height, split by halving the longer side
# of their spread, and every copy stands at the centre of its registers; a copy drives its
# registers directly from a leaf of the domain tree, so that gated registers are later than free
# ones by one gate delay and no more
set gate_fanout 20
set gate_span [dbu 20.0]
set gate_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_$clock_vt]
set gate_report [open [report_file clock_gates.txt] w]
puts $gate_report [format "%-56s %8s %8s" gate registers copies]
foreach gate [$block getInsts] {
    if {![is_clock_gate $gate] || [string match u_occ_* [$gate getName]]} {
        continue
    }
    set gated_net [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated_net getITerms] {
        if {[is_sink $iterm]} {
            lappend sinks [list {*}[pin_location $iterm] $iterm]
        }
    }
    $gate swapMaster $gate_master
    set index 0
    foreach group [split_sinks $sinks $gate_fanout $gate_span] {
        if {$index == 0} {
            set copy $gate
        } else {
            set copy [odb::dbInst_create $block $gate_master [string map {\\[ _ \\] _} "[$gate getName]_copy$index"]]
            foreach pin {CLK ENA SE} {
                [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set copy_net [odb::dbNet_create $block [string map {\\[ _ \\] _} "[$gated_net getName]_copy$index"]]
            $copy_net setSigType CLOCK
            [$copy findITerm GCLK] connect $copy_net
            foreach sink $group {
                set iterm [lindex $sink 2]
                $iterm disconnect
                $iterm connect $copy_net
            }
        }
        set x [expr {round([tcl::mathop::+ {*}[lmap sink $group { lindex $sink 0 }]] / double([llength $group]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap sink $group { lindex $sink 1 }]] / double([llength $group]))}]
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        incr index
    }
    puts $gate_report [format "%-56s %8d %8d" [$gate getName] [llength $sinks] $index]
}
close $gate_report
global_connect
detailed_placement

# macro clock pins leave the tree builder's view, which would put them on a macro tree of their
# own ahead of the registers; each joins its domain's register tree once that stands
set hung_pins {}
foreach inst [macro_instances] {
    foreach iterm [$inst getITerms] {
        set lib_pin [lindex [get_lib_pins -quiet */[[$inst getMaster] getName]/[[$iterm getMTerm] getName]] 0]
        if {$lib_pin ne "" && [get_property $lib_pin is_clock] && [$iterm getNet] ne "NULL"} {
            lappend hung_pins $iterm [$iterm getNet]
        }
    }
}
foreach {iterm root_net} $hung_pins {
    $iterm disconnect
}

# tree, built on the mux outputs and the long scan_clk net alone; the port nets of the functional
# clocks end at their roots, and the gated nets are left to their gates, which are sinks of the
# tree like the registers
set gated_nets {}
foreach gate [get_cells -filter "ref_name =~ ICG*"] {
    if {![string match u_occ_* [get_full_name $gate]]} {
        lappend gated_nets [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == output"]]
    }
}
set_cts_config -skip_nets $gated_nets
set tree_nets [list scan_clk]
foreach {clock group root_name} $clock_roots {
    lappend tree_nets [[[[$block findInst $root_name] findITerm Y] getNet] getName]
}
set clock_buffers [lmap size {4 8 12} { string cat BUFx $size _ASAP7_75t_ $clock_vt }]
clock_tree_synthesis -clk_nets $tree_nets -root_buf BUFx12_ASAP7_75t_$clock_vt -buf_list $clock_buffers \
    -sink_clustering_enable -no_insertion_delay -repair_clock_nets -dont_use_dummy_load

# each macro clock pin gets a buffer of its own beside it, driven from the net above the nearest
# leaf buffer of its domain's register tree, so that it sees the registers' latency
set hung_report [open [report_file clock_macros.txt] w]
puts $hung_report [format "%-36s %-6s %-40s %10s" macro pin branch distance_um]
set macro_buffer BUFx12_ASAP7_75t_$clock_vt
foreach {iterm root_net} $hung_pins {
    lassign [pin_location $iterm] pin_x pin_y
    set best ""
    foreach sink [tree_sinks $root_net 0] {
        set driver [[$sink getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        lassign [[$driver getInst] getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < [lindex $best 1]} {
            set best [list [$driver getInst] $distance]
        }
    }
    set branch [[[lindex $best 0] findITerm A] getNet]
    set inst [$iterm getInst]
    set pin_name [[$iterm getMTerm] getName]
    $iterm connect $branch
    set name [string map {. _} [$inst getName]]_$pin_name
    insert_buffer -buffer_cell $macro_buffer -load_pins [get_pins [$inst getName]/$pin_name] \
        -location [list [microns [expr {$pin_x - [dbu 1.0]}]] [microns $pin_y]] \
        -buffer_name clkbuf_macro_$name -net_name clknet_macro_$name
    [$iterm getNet] setSigType CLOCK
    puts $hung_report [format "%-36s %-6s %-40s %10.2f" [$inst getName] $pin_name [$branch getName] [microns [lindex $best 1]]]
}
close $hung_report
global_connect
detailed_placement

# the flow sdc again, with the legs, and port budgets against the mean arrival of the new tree
set ::clock_tree_built 1
read_flow_sdc $flow_sdc [report_file clock_sdc_unmatched.txt]
estimate_parasitics -placement

# shift legs: in shift every domain runs on scan_clk, and the paths between domains are timed for
# hold, so the scan_clk branches into the link, rx and ring muxes are delayed until the mean shift
# arrival of each domain is that of the core domain
set delay_cell BUFx2_ASAP7_75t_R
set balance_report [open [report_file clock_shift_balance.txt] w]
puts $balance_report [format "%-16s %-28s %8s %12s %12s" leg mux buffers mean_ps core_mean_ps]
foreach {leg mux} {link_clk_shift u_occ_b.u_scan_mux.u_mux rx_clk_test u_rx_test_mux.u_mux ring_clk_test u_ring_test_mux.u_mux} {
    set buffers 0
    while {1} {
        set arrivals [clock_sink_arrivals]
        set core_mean [mean [clock_middles $arrivals core_clk_shift slow]]
        set leg_mean [mean [clock_middles $arrivals $leg slow]]
        if {$core_mean - $leg_mean < 12.0 || $buffers >= 12} {
            break
        }
        lassign [[$block findInst $mux] getLocation] x y
        insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $mux/B1] -location [list [microns $x] [microns $y]] \
            -buffer_name clkbuf_shift_${leg}_$buffers -net_name clknet_shift_${leg}_$buffers
        estimate_parasitics -placement
        incr buffers
    }
    puts $balance_report [format "%-16s %-28s %8d %12.1f %12.1f" $leg $mux $buffers $leg_mean $core_mean]
}
close $balance_report
detailed_placement
estimate_parasitics -placement
report_cts -out_file [report_file clock_cts.txt]
report_clock_trees [report_file clock_tree_before_repair_slow.txt]
report_corner_slack [report_file clock_slack_before_repair_slow.txt]

# setup repair; hold follows in a session at the fast corner. The margin covers what routing took
# from the worst core path in run route-2 (from 0 after the tree to -7.7 ps after detailed routing)
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 15 -repair_tns 100
global_connect
detailed_placement
check_placement -verbose -report_file_name [report_file clock_check_placement.txt]

# reports
estimate_parasitics -placement
report_clock_trees [report_file clock_tree_slow.txt]
report_corner_slack [report_file clock_slack_slow.txt]
write_stage_db $build_dir/4_1_cts.odb
stage_end
