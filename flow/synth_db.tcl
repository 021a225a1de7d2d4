source $::env(FLOW_DIR)/lib/platform.tcl
source $::env(FLOW_DIR)/lib/stage.tcl
source $::env(BLOCK_DIR)/setup.tcl

source $platform_dir/liberty_suppressions.tcl
read_platform $synth_corner
read_verilog $::env(BUILD_DIR)/1_synth.v
link_design $design_name

file mkdir [file dirname $::env(SYNTH_DB)]
write_stage_db $::env(SYNTH_DB)
