source $::env(FLOW_DIR)/lib/platform.tcl
source $::env(FLOW_DIR)/lib/stage.tcl
source $::env(FLOW_DIR)/lib/timing.tcl
source $::env(FLOW_DIR)/backend.tcl
source $::env(BLOCK_DIR)/setup.tcl
set build_dir $::env(BUILD_DIR)
set corner $::env(FLOW_CORNER)
set mode $::env(HANDOFF_MODE)
set out_dir $::env(HANDOFF_DIR)
file mkdir $out_dir

# one corner and one mode a session: with several corners loaded, the fast view takes the slow
# corner's clock latency
source $platform_dir/liberty_suppressions.tcl
read_db $build_dir/6_final.odb
read_corners
read_spef -corner $corner $build_dir/6_final_$corner.spef
# the top drives the clock pins itself, so the port driving cells stay out of every arc
proc set_driving_cell {args} {}
read_sdc constraints/${design_name}_$mode.sdc
set_propagated_clock [all_clocks]

# the port timing includes the insertion delay of the built trees
write_timing_model -scene $corner -library_name ${design_name}_${mode}_[dict get $corners $corner] \
    -cell_name $design_name $out_dir/${design_name}_${mode}_[dict get $corners $corner].lib
