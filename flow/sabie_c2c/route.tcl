source $::env(FLOW_DIR)/lib/platform.tcl
source $::env(FLOW_DIR)/lib/stage.tcl
source $::env(FLOW_DIR)/lib/timing.tcl
source $::env(FLOW_DIR)/backend.tcl
source $::env(BLOCK_DIR)/setup.tcl
set build_dir $::env(BUILD_DIR)
set flow_sdc $::env(FLOW_SDC)
stage_begin route
set_thread_count $::env(FLOW_THREADS)

source $platform_dir/liberty_suppressions.tcl
read_db $build_dir/4_cts.odb
read_corners
set block [ord::get_db_block]
set ::clock_tree_built 1
read_flow_sdc $flow_sdc [report_file route_sdc_unmatched.txt]
set_wire_parasitics
set_dont_use $place_dont_use

# global route on M2 to M7, clocks from M4; M8 and M9 carry power only, and the reserved M7
# bands are routing blockages of the floorplan
set signal_range [join $signal_layers -]
set_routing_layers -signal $signal_range -clock M4-[lindex $signal_layers 1]
set_global_routing_layer_adjustment $signal_range 0.25
add_revision_wiring [report_file route_revision_wiring.txt]
pin_access

proc save_congestion_image {path} {
    save_image -resolution [expr {[microns [[[ord::get_db_block] getDieArea] dy]] / 1200.0}] \
        -display_option {Nets/Power false} -display_option {Nets/Ground false} \
        -display_option [list {Heat Maps/Routing Congestion} true] $path
}

# overflow stops the stage before detailed routing, with the congestion map
proc global_route_checked {name} {
    utl::teeStringBegin
    set failed [catch { global_route -congestion_report_file [report_file ${name}_congestion.rpt] \
        -congestion_iterations 60 -verbose } message]
    set log [utl::teeStringEnd]
    set file [open [report_file ${name}_overflow.txt] w]
    puts $file [join [regexp -all -inline -line {^(?:Layer |-{10,}|M[0-9]+ |Total |\[INFO GRT-0(?:018|096|111|197)\]).*$} $log] "\n"]
    close $file
    save_congestion_image [report_file ${name}_congestion.png]
    if {$failed} {
        error "global route did not converge: $message"
    }
}
global_route_checked route_first

# setup repair on global route parasitics; hold was repaired after the tree and is repaired again
# on extracted parasitics in the eco stage
estimate_parasitics -global_routing
report_corner_slack [report_file route_slack_before_repair_slow.txt]
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 15 -repair_tns 100
detailed_placement
global_connect

# decap before detailed routing, so that the router sees its M1, and filler in the gaps that no decap
# fits, taps kept
filler_placement [concat $decap_cells {*}[lmap vt $synth_vts { list FILLER_ASAP7_75t_[vt_tag $vt] FILLERxp5_ASAP7_75t_[vt_tag $vt] }]]
global_connect

# the repair's incremental route left overflow once where a full one found none, so the repaired
# placement is routed afresh
global_route_checked route
estimate_parasitics -global_routing
report_corner_slack [report_file route_slack_slow.txt]
report_clock_trees [report_file route_clock_tree_slow.txt]

# detailed route; the kit's technology lef has no antenna rules, so the antenna check records that
# nothing is found rather than guarding anything
detailed_route -output_drc [report_file route_drc.rpt] -verbose 1
set antennas [check_antennas -report_file [report_file route_antenna.rpt]]
set violations 0
if {[file exists [report_file route_drc.rpt]]} {
    set drc [open [report_file route_drc.rpt]]
    set violations [regexp -all -line {^\s*violation type:} [read $drc]]
    close $drc
}
set file [open [report_file route_drc.txt] w]
puts $file "router_violations $violations"
puts $file "antenna_violations $antennas"
close $file

check_placement -verbose -report_file_name [report_file route_check_placement.txt]
report_cells [report_file route_area.txt]

# a database with violations is kept under another name for the debugger, and the stage fails
if {$violations > 0} {
    write_stage_db $build_dir/5_route_violations.odb
    error "$violations routing violations, see [report_file route_drc.rpt]"
}
write_stage_db $build_dir/5_route.odb

# parasitics for the eco stage, extracted once the database is written, since extraction drops the
# router's patches
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_route.spef
stage_end
