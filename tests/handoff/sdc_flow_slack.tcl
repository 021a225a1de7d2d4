source $::env(FLOW_DIR)/lib/platform.tcl
source $::env(FLOW_DIR)/lib/stage.tcl
source $::env(FLOW_DIR)/lib/timing.tcl
source $::env(FLOW_DIR)/backend.tcl
source $::env(BLOCK_DIR)/setup.tcl
set build_dir $::env(BUILD_DIR)
set corner $::env(FLOW_CORNER)
set mode $::env(SDC_CHECK_MODE)
set sdc_dir [expr {[info exists ::env(MODE_SDC_DIR)] ? $::env(MODE_SDC_DIR) : "constraints"}]
set mode_sdc [file join $sdc_dir ${design_name}_$mode.sdc]
set result [open $::env(SDC_CHECK_RESULT) w]
set_thread_count $::env(FLOW_THREADS)

# the project's mode sdc on the final database, one corner a session as the flow times it
source $platform_dir/liberty_suppressions.tcl
read_db $build_dir/6_final.odb
read_corners
read_spef -corner $corner $build_dir/6_final_$corner.spef
set ::clock_tree_built 1

# scan_en holds every icg's SE at 1 in shift, and the timer then drops the rising clock arc, so SE
# is held at 0 to time the registers behind the gates, as the hand-off copy does
if {$mode eq "shift"} {
    set_case_analysis 0 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG* && name !~ u_occ_*"] -filter "name == SE"]
}
read_sdc $mode_sdc
set_propagated_clock [all_clocks]

sta::redirect_string_begin
check_setup -unconstrained_endpoints -verbose
set unconstrained [sta::redirect_string_end]
foreach name [regexp -all -inline -line {^\s+\S+$} $unconstrained] {
    puts $result "unconstrained [string trim $name]"
}

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts $result [format "setup %.3f" $setup]
puts $result [format "hold %.3f" $hold]
puts [format "worst setup %.3f ps, hold %.3f ps" $setup $hold]
close $result
