source $::env(FLOW_DIR)/lib/platform.tcl
source $::env(FLOW_DIR)/lib/stage.tcl
source $::env(FLOW_DIR)/lib/timing.tcl
source $::env(FLOW_DIR)/backend.tcl
source $::env(BLOCK_DIR)/setup.tcl
set build_dir $::env(BUILD_DIR)
set flow_sdc $::env(FLOW_SDC)
stage_begin hold
set_thread_count $::env(FLOW_THREADS)

source $platform_dir/liberty_suppressions.tcl
read_db $build_dir/4_1_cts.odb
read_corners
set ::clock_tree_built 1
read_flow_sdc $flow_sdc [report_file hold_sdc_unmatched.txt]
set_wire_parasitics
set_dont_use $place_dont_use

# the kit's delay cells are barred with the other weak cells, but give two thirds of the hold
# buffers' count for the same delay (3,919 against 6,237 on one run)
unset_dont_use [get_lib_cells */HB*]
estimate_parasitics -placement
report_clock_trees [report_file clock_tree_fast.txt]
report_corner_slack [report_file hold_slack_before_repair_fast.txt]

# hold at the fast corner; the margin covers the few ps by which the block inside the top reads
# hold worse than alone, and the AXI and PHY receive inputs, whose minimum input delay is zero
# against the mean clock, take most of the buffers
repair_timing -hold -hold_margin 10 -max_buffer_percent 30
global_connect
detailed_placement
check_placement -verbose -report_file_name [report_file hold_check_placement.txt]

# reports
estimate_parasitics -placement
report_corner_slack [report_file hold_slack_fast.txt]
report_cells [report_file clock_area.txt]
report_vt_share [report_file clock_vt.txt] $synth_vts
write_stage_db $build_dir/4_cts.odb
stage_end
