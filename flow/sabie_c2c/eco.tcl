source $::env(FLOW_DIR)/lib/platform.tcl
source $::env(FLOW_DIR)/lib/stage.tcl
source $::env(FLOW_DIR)/lib/timing.tcl
source $::env(FLOW_DIR)/backend.tcl
source $::env(BLOCK_DIR)/setup.tcl
set build_dir $::env(BUILD_DIR)
set flow_sdc $::env(FLOW_SDC)
set corner $::env(FLOW_CORNER)
stage_begin eco_$corner
set_thread_count $::env(FLOW_THREADS)

# setup and slew at the slow corner first, then hold at the fast one
set input [dict get {slow 5_route.odb fast 5_1_eco.odb} $corner]
set output [dict get {slow 5_1_eco.odb fast 5_eco.odb} $corner]

source $platform_dir/liberty_suppressions.tcl
read_db $build_dir/$input
read_corners
set block [ord::get_db_block]
set ::clock_tree_built 1
read_flow_sdc $flow_sdc [report_file eco_sdc_unmatched.txt]
set_wire_parasitics
set_dont_use $place_dont_use
unset_dont_use [get_lib_cells */HB*]
set_routing_layers -signal [join $signal_layers -] -clock M4-[lindex $signal_layers 1]


proc worst_slack {delay} {
    return [sta::time_sta_ui [sta::worst_slack_cmd $delay]]
}

# the last violations on parasitics extracted when the input was written; extracting here would
# drop the router's patches, which the detailed route below would then have to make again
file delete -force [report_file eco_drc_$corner.rpt]
read_spef -corner $corner $build_dir/[file rootname $input].spef
report_corner_slack [report_file eco_slack_before_$corner.txt]
utl::redirectFileBegin [report_file eco_electrical_before_$corner.txt]
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::redirectFileEnd
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
set setup_slack [worst_slack max]
set hold_slack [worst_slack min]
set report [open [report_file eco_summary_$corner.txt] w]
puts $report [format "before setup_wns_ps %.1f hold_wns_ps %.1f slew_cap_violations %d" $setup_slack $hold_slack $electrical]

# an eco round wherever a slack is below the margin that sign-off's own extraction may take away:
# only new and resized cells move; setup is mended by sizing alone, since rebuffering needs global
# routes that a routed database does not carry (RSZ-0074), and so does buffer removal
set margin 10.0
if {$setup_slack < $margin || $hold_slack < $margin || $electrical > 0} {
    remove_fillers
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }

    # the global router's callbacks crash a cell swap unless its incremental mode is open (Signal 11
    # in GlobalRouter::addDirtyNet)
    global_route -start_incremental
    repair_design -slew_margin 10 -cap_margin 10
    repair_timing -setup -setup_margin $margin -repair_tns 100 -skip_buffering -skip_gate_cloning -skip_buffer_removal
    repair_timing -hold -hold_margin $margin

    # The shift mode's constraints launch scan_in from the mean scan_clk arrival, which lies about
    # 10 ps before the core shift leg's mean that the flow constraints use, so signoff found these
    # scan inputs short of hold at FF (run signoff-10). Each gets a delay buffer ahead of its SI pin.
    if {$corner eq "fast"} {
        foreach pin {u_burst_split.slots[0].strobe[10]_reg/SI} {
            set name [string map {. _ / _ [ _ ] _} $pin]
            insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins [string map {[ \\[ ] \\]} $pin]] \
                -buffer_name hold_$name -net_name hold_net_$name
        }
    }

    # unchanged cells are locked while the new and resized ones are legalized
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]] &&
            [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    global_route -end_incremental -allow_congestion
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }

    # every signal wire is routed again from a fresh global route: an incremental detailed route
    # on this block stopped three times on pins of untouched nets that had lost their access points
    # (DRT-1231), each time after several minutes
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }

    # remove_fillers took the decap too, so decap and filler go in again before detailed routing
    filler_placement [concat $decap_cells {*}[lmap vt $synth_vts { list FILLER_ASAP7_75t_[vt_tag $vt] FILLERxp5_ASAP7_75t_[vt_tag $vt] }]]
    global_connect
    pin_access
    global_route -congestion_report_file [report_file eco_congestion_$corner.rpt] -congestion_iterations 60
    detailed_route -output_drc [report_file eco_drc_$corner.rpt] -verbose 1
    check_placement -verbose -report_file_name [report_file eco_check_placement_$corner.txt]
    puts $report "changed_nets [dict size $touched]"

    # written before the extraction, which drops the router's patches
    write_stage_db $build_dir/$output
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $build_dir/[file rootname $output].spef
    read_spef -corner $corner $build_dir/[file rootname $output].spef
} else {
    file copy -force $build_dir/$input $build_dir/$output
    file copy -force $build_dir/[file rootname $input].spef $build_dir/[file rootname $output].spef
}
set violations 0
if {[file exists [report_file eco_drc_$corner.rpt]]} {
    set drc [open [report_file eco_drc_$corner.rpt]]
    set violations [regexp -all -line {^\s*violation type:} [read $drc]]
    close $drc
}
puts $report [format "after setup_wns_ps %.1f hold_wns_ps %.1f slew_cap_violations %d router_violations %d" \
    [worst_slack max] [worst_slack min] [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}] $violations]
close $report
report_corner_slack [report_file eco_slack_$corner.txt]
report_clock_trees [report_file eco_clock_tree_$corner.txt]
stage_end
if {$violations > 0} {
    file rename -force $build_dir/$output $build_dir/5_eco_violations_$corner.odb
    error "$violations routing violations after the eco, see [report_file eco_drc_$corner.rpt]"
}
