source $::env(FLOW_DIR)/lib/platform.tcl
source $::env(FLOW_DIR)/lib/stage.tcl
source $::env(FLOW_DIR)/backend.tcl
source $::env(BLOCK_DIR)/setup.tcl
set out $::env(GAP_OUT)
file mkdir [file dirname $out]
source $platform_dir/liberty_suppressions.tcl
read_db $::env(GAP_DB)

read_corners
read_spef -corner [dict keys $corners] $::env(GAP_SPEF)
set ::clock_tree_built 1
read_sdc $::env(GAP_SDC)

# every endpoint below the slack bound, its worst path, and the crossings launched on core_clk
set fields {capacitance slew fanout input_pin net}
set slack_bound [expr {[info exists ::env(GAP_SLACK_PS)] ? $::env(GAP_SLACK_PS) : 0}]
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $slack_bound \
    -format json -fields $fields > $out.setup.json
report_checks -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $slack_bound \
    -format json -fields $fields > $out.hold.json
set others [get_clocks -quiet {link_clk rx_clk ring_clk scan_clk}]
report_checks -path_delay max -from [get_clocks core_clk] -to $others -group_path_count 100000 -endpoint_path_count 1 \
    -format json -fields $fields > $out.crossings.json

# insertion and skew of each clock at this corner
report_clock_trees $out.clock_trees.txt
