source $::env(FLOW_DIR)/lib/platform.tcl
source $::env(FLOW_DIR)/lib/stage.tcl
source $::env(FLOW_DIR)/lib/timing.tcl
source $::env(FLOW_DIR)/scan.tcl
source $::env(BLOCK_DIR)/setup.tcl
set build_dir $::env(BUILD_DIR)
set flow_sdc $::env(FLOW_SDC)
stage_begin place
set_thread_count $thread_count

source $platform_dir/liberty_suppressions.tcl
read_db $build_dir/2_floorplan.odb
foreach lib [concat [liberty_files $synth_corner $synth_vts] [macro_liberty_files $macro_masters]] {
    read_liberty $lib
}
set block [ord::get_db_block]
set timed [file exists $flow_sdc]
if {$timed} {
    read_flow_sdc $flow_sdc [report_file sdc_unmatched.txt]
}
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -]
set_dont_use $place_dont_use

# ties before placement, so the placer sees them
set primary [vt_tag [lindex $synth_vts 0]]
repair_tie_fanout -separation 0.5 [get_lib_pins TIELOx1_ASAP7_75t_$primary/L]
repair_tie_fanout -separation 0.5 [get_lib_pins TIEHIx1_ASAP7_75t_$primary/H]

# global placement
set timing_flags [expr {$timed ? "-timing_driven" : ""}]
global_placement -density $place_density -pad_left 1 -pad_right 1 {*}$timing_flags
stitch_scan_chains [report_file scan_chains.txt] $scan_strip_height
buffer_scan_enable BUFx4f_ASAP7_75t_$primary $scan_enable_fanout $scan_strip_height

# checks of the continuous integration flow
global_connect
require_supplies_connected
require_legal_macros $macro_spacing
if {$timed} {
    require_constrained_endpoints [report_file unconstrained.txt]
}

# port buffers once the scan ports are stitched, then electrical repair and legal rows
buffer_ports -buffer_cell BUFx2_ASAP7_75t_$primary
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
global_connect
detailed_placement

# setup repair with threshold swaps; the tag loop is the known long path at placement
if {$timed} {
    estimate_parasitics -placement
    repair_timing -setup -setup_margin 0 -repair_tns 100 -max_utilization 70
    global_connect
    detailed_placement
}
optimize_mirroring
check_placement -verbose -report_file_name [report_file check_placement.txt]
require_supplies_connected
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# reports
estimate_parasitics -placement
if {$timed} {
    report_clock_slack [report_file place_timing.txt]
}
utl::redirectFileBegin [report_file place_area.txt]
report_design_area
report_cell_usage
utl::redirectFileEnd
report_vt_share [report_file place_vt.txt] $synth_vts
save_image -resolution [expr {[microns [[$block getDieArea] dy]] / 1200.0}] \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} [report_file place.png]
write_stage_db $build_dir/3_place.odb
stage_end
