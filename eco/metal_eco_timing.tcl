source $::env(FLOW_DIR)/lib/platform.tcl
source $::env(FLOW_DIR)/lib/stage.tcl
source $::env(FLOW_DIR)/lib/timing.tcl
source $::env(FLOW_DIR)/backend.tcl
source $::env(BLOCK_DIR)/setup.tcl
set build_dir $::env(BUILD_DIR)
set corner $::env(FLOW_CORNER)
stage_begin metal_eco_timing_$corner
set_thread_count $::env(FLOW_THREADS)

source $platform_dir/liberty_suppressions.tcl
read_db $build_dir/6_final.odb
read_corners
set ::clock_tree_built 1
read_flow_sdc $::env(FLOW_SDC) [report_file metal_eco_sdc_unmatched_$corner.txt]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final_$corner.spef
read_spef -corner $corner $build_dir/6_final_$corner.spef

# worst setup and hold slack over the pins of each rerouted net; a path search through the nets
# did not end within 15 minutes
set file [open $build_dir/eco_changed_nets.txt]
set names [lsearch -all -inline -not -exact [split [string trim [read $file]] "\n"] ""]
close $file
set report [open [report_file metal_eco_paths_$corner.txt] w]
puts $report [format "%-48s %9s %9s" net setup_ps hold_ps]
foreach name $names {
    set setup ""
    set hold ""
    foreach pin [get_pins -of_objects [get_nets $name]] {
        foreach {side property} {setup slack_max hold slack_min} {
            set slack [get_property $pin $property]
            if {$slack ne "" && [string is double $slack] && abs($slack) < 1e9 && ([set $side] eq "" || $slack < [set $side])} {
                set $side $slack
            }
        }
    }
    puts $report [format "%-48s %9s %9s" $name [expr {$setup eq "" ? "-" : [format %.1f $setup]}] \
        [expr {$hold eq "" ? "-" : [format %.1f $hold]}]]
}
close $report
report_corner_slack [report_file metal_eco_slack_$corner.txt]
stage_end
