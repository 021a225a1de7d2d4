source $::env(FLOW_DIR)/lib/platform.tcl
source $::env(FLOW_DIR)/lib/stage.tcl
source $::env(FLOW_DIR)/lib/timing.tcl
source $::env(FLOW_DIR)/backend.tcl
source $::env(BLOCK_DIR)/setup.tcl
set corner $::env(FLOW_CORNER)
set mode $::env(MARGIN_MODE)
set sdc_dir [expr {[info exists ::env(MODE_SDC_DIR)] ? $::env(MODE_SDC_DIR) : "constraints"}]
set mode_sdc [file join $sdc_dir ${design_name}_$mode.sdc]
set out_file $::env(MARGIN_OUT)

foreach path [list $::env(MARGIN_DB) $::env(MARGIN_SPEF)] {
    if {![file exists $path]} {
        error "missing input $path"
    }
}
source $platform_dir/liberty_suppressions.tcl
read_db $::env(MARGIN_DB)
read_corners
read_spef -corner $corner $::env(MARGIN_SPEF)
read_sdc $mode_sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(MARGIN_CASE)] && $::env(MARGIN_CASE) ne ""} {
    source $::env(MARGIN_CASE)
}

# worst path into and out of each macro; their timing rests on the kit's typical view alone
proc worst {delay args} {
    set ends [find_timing_paths -path_delay $delay {*}$args -group_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
        return [list - - -]
    }
    set end [lindex $ends 0]
    set start [get_full_name [get_property $end startpoint]]
    set finish [get_full_name [get_property $end endpoint]]
    return [list [format %.1f [get_property $end slack]] $start $finish]
}

set file [open $out_file w]
puts $file [format "%-6s %-8s %-36s %-5s %-4s %8s  %s" mode corner macro side kind slack path]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [macro_instances]] {
    set name [$inst getName]
    set inputs [get_pins -filter "direction == input" $name/*]
    set clock_pins [get_pins $name/*clk*]
    set data_inputs [lmap pin $inputs { expr {[lsearch -exact $clock_pins $pin] < 0 ? $pin : [continue]} }]
    foreach delay {max min} {
        set kind [expr {$delay eq "max" ? "setup" : "hold"}]
        lassign [worst $delay -to $data_inputs] slack start finish
        puts $file [format "%-6s %-8s %-36s %-5s %-4s %8s  %s -> %s" $mode $corner $name in $kind $slack $start $finish]
        lassign [worst $delay -from $clock_pins] slack start finish
        puts $file [format "%-6s %-8s %-36s %-5s %-4s %8s  %s -> %s" $mode $corner $name out $kind $slack $start $finish]
    }
}
close $file
