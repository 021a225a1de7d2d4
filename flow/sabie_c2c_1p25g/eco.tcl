source $::env(FLOW_DIR)/lib/platform.tcl
source $::env(FLOW_DIR)/lib/stage.tcl
source $::env(FLOW_DIR)/lib/timing.tcl
source $::env(FLOW_DIR)/backend.tcl
source $::env(BLOCK_DIR)/setup.tcl
set build_dir $::env(BUILD_DIR)
set flow_sdc $::env(FLOW_SDC)
set corner $::env(FLOW_CORNER)
set round $::env(ECO_ROUND)
stage_begin eco_$round
set_thread_count $::env(FLOW_THREADS)

# setup and slew at the slow corner first, then hold at the fast one, then setup once more at the
# slow corner for what the hold round and its routing took away
set input [dict get {setup 5_route.odb hold 5_1_eco.odb final 5_2_eco.odb} $round]
set output [dict get {setup 5_1_eco.odb hold 5_2_eco.odb final 5_eco.odb} $round]
if {$corner ne [dict get {setup slow hold fast final slow} $round]} {
    error "eco round $round runs at the [dict get {setup slow hold fast final slow} $round] corner, not $corner"
}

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
file delete -force [report_file eco_drc_$round.rpt]
read_spef -corner $corner $build_dir/[file rootname $input].spef
report_corner_slack [report_file eco_slack_before_$round.txt]
utl::redirectFileBegin [report_file eco_electrical_before_$round.txt]
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::redirectFileEnd
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
set setup_slack [worst_slack max]
set hold_slack [worst_slack min]
set report [open [report_file eco_summary_$round.txt] w]
puts $report [format "before setup_wns_ps %.1f hold_wns_ps %.1f slew_cap_violations %d" $setup_slack $hold_slack $electrical]

# an eco round wherever a slack is below the margin that sign-off's own extraction may take away:
# only new and resized cells move; setup is mended by sizing alone, since rebuffering needs global
# routes that a routed database does not carry (RSZ-0074), and so does buffer removal
# the last round's own reroute moved the worst slack at SS by up to 11 ps (run grade-2), so its repair
# aims 20 ps above zero
set margin [expr {$round eq "final" ? 20.0 : 10.0}]
set protect_margin 30.0
set hold_protect_margin 20.0
if {$setup_slack < $margin || $hold_slack < $margin || $electrical > 0} {
    remove_fillers
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }

    # the global router's callbacks crash a cell swap unless its incremental mode is open (Signal 11
    # in GlobalRouter::addDirtyNet)
    global_route -start_incremental

    # the fast corner cannot see the slow corner's setup, so the hold round leaves alone every net
    # on a path that the setup round left within the margin at SS
    set protected {}
    if {$round eq "hold"} {
        set file [open [report_file eco_setup_nets.txt]]
        foreach name [split [string trim [read $file]] "\n"] {
            set net [$block findNet $name]
            if {$net ne "NULL"} {
                lappend protected $net
            }
        }
        close $file
        set_dont_touch [lmap net $protected { get_nets [$net getName] }]
    }
    # the slow corner cannot see what a faster cell costs at FF, so the last round keeps every cell
    # that the hold round added or resized, and sizes no cell on a path that the hold round left
    # within the hold margin at FF (a hold buffer on a phy input swapped to BUFx4 lost 8 ps of hold
    # there, run grade-3)
    set hold_cells {}
    if {$round eq "final"} {
        set file [open [report_file eco_hold_cells.txt]]
        foreach name [split [string trim [read $file]] "\n"] {
            if {[$block findInst $name] ne "NULL"} {
                lappend hold_cells $name
            }
        }
        close $file
        if {[llength $hold_cells] > 0} {
            set_dont_touch [get_cells $hold_cells]
        }
    }
    repair_design -slew_margin 10 -cap_margin 10
    repair_timing -setup -setup_margin $margin -repair_tns 100 -skip_buffering -skip_gate_cloning -skip_buffer_removal
    repair_timing -hold -hold_margin $margin
    if {[llength $protected] > 0} {
        unset_dont_touch [lmap net $protected { get_nets [$net getName] }]
    }
    if {[llength $hold_cells] > 0} {
        unset_dont_touch [get_cells $hold_cells]
    }
    puts $report "protected_nets [llength $protected] protected_cells [llength $hold_cells]"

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
    # the last round keeps the wiring of every clock net that it did not touch, since rerouting the
    # trees moved hold at FF, which no later round sees, by up to 9 ps (run grade-2)
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            if {$round eq "final" && [$net getSigType] eq "CLOCK" && ![dict exists $touched [$net getName]]} {
                continue
            }
            odb::dbWire_destroy [$net getWire]
        }
    }

    # remove_fillers took the decap too, so decap and filler go in again before detailed routing
    filler_placement [concat $decap_cells {*}[lmap vt $synth_vts { list FILLER_ASAP7_75t_[vt_tag $vt] FILLERxp5_ASAP7_75t_[vt_tag $vt] }]]
    global_connect
    pin_access
    global_route -congestion_report_file [report_file eco_congestion_$round.rpt] -congestion_iterations 60
    detailed_route -output_drc [report_file eco_drc_$round.rpt] -verbose 1
    check_placement -verbose -report_file_name [report_file eco_check_placement_$round.txt]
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
if {[file exists [report_file eco_drc_$round.rpt]]} {
    set drc [open [report_file eco_drc_$round.rpt]]
    set violations [regexp -all -line {^\s*violation type:} [read $drc]]
    close $drc
}
puts $report [format "after setup_wns_ps %.1f hold_wns_ps %.1f slew_cap_violations %d router_violations %d" \
    [worst_slack max] [worst_slack min] [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}] $violations]
close $report
report_corner_slack [report_file eco_slack_$round.txt]

# the hold round's own cells, and the cells on the paths within the hold margin at FF, for the last round
if {$round eq "hold"} {
    set cells {}
    if {[info exists before]} {
        foreach inst [$block getInsts] {
            set name [$inst getName]
            set master [[$inst getMaster] getName]
            if {[string match {*FILLER*} $master] || [string match {DECAP*} $master] || [string match {TAPCELL*} $master]} {
                continue
            }
            if {![dict exists $before $name] || [dict get $before $name] ne [list $master [$inst getLocation]]} {
                dict set cells $name 1
            }
        }
    }
    foreach path_end [find_timing_paths -path_delay min -slack_max $hold_protect_margin -group_path_count 100000 -endpoint_path_count 5] {
        foreach pin [[$path_end path] pins] {
            set inst [$pin instance]
            if {$inst ne "NULL" && $inst ne "" && ![$pin is_top_level_port]} {
                dict set cells [get_full_name $inst] 1
            }
        }
    }
    set file [open [report_file eco_hold_cells.txt] w]
    puts $file [join [dict keys $cells] "\n"]
    close $file
}

# nets on the paths within the margin at SS, for the hold round
if {$round eq "setup"} {
    set nets {}
    foreach path_end [find_timing_paths -path_delay max -slack_max $protect_margin -group_path_count 100000 -endpoint_path_count 5] {
        foreach pin [[$path_end path] pins] {
            set net [$pin net]
            if {$net ne "NULL" && $net ne ""} {
                dict set nets [get_full_name $net] 1
            }
        }
    }
    set file [open [report_file eco_setup_nets.txt] w]
    puts $file [join [dict keys $nets] "\n"]
    close $file
}
report_clock_trees [report_file eco_clock_tree_$round.txt]
stage_end
if {$violations > 0} {
    file rename -force $build_dir/$output $build_dir/5_eco_violations_$round.odb
    error "$violations routing violations after the eco, see [report_file eco_drc_$round.rpt]"
}
