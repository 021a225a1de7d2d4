source $::env(FLOW_DIR)/lib/platform.tcl
source $::env(FLOW_DIR)/lib/stage.tcl
source $::env(FLOW_DIR)/lib/timing.tcl
source $::env(FLOW_DIR)/backend.tcl
source $::env(BLOCK_DIR)/setup.tcl
set corner $::env(FLOW_CORNER)
set out_dir $::env(CHECK_OUT)
file mkdir $out_dir

set insertion_limit 350.0
set skew_limit 80.0
set slvt_limit 28.0
set failures 0

proc check {name ok detail} {
    global failures
    puts "[expr {$ok ? {PASS} : {FAIL}}] $name: $detail"
    if {!$ok} {
        incr failures
    }
}

foreach path [list $::env(CHECK_DB) $::env(CHECK_SPEF)] {
    if {![file exists $path]} {
        puts "FAIL input: $path is missing"
        exit 1
    }
}
source $platform_dir/liberty_suppressions.tcl
read_db $::env(CHECK_DB)
read_corners
set ::clock_tree_built 1
read_flow_sdc $::env(FLOW_SDC) $out_dir/sdc_unmatched_$corner.txt
read_spef -corner $corner $::env(CHECK_SPEF)
if {[info exists ::env(CHECK_CASE)]} {
    source $::env(CHECK_CASE)
}

# every leg of the flow constraints is one mode's path from a clock port through its occ or test
# mux; a sink's insertion delay is taken midway between its early and late arrival, which is the
# delay without the 5% derate, and the late arrival is reported beside it
set arrivals [clock_sink_arrivals]
check clock_sinks [expr {[dict size $arrivals] > 0}] "[dict size $arrivals] clocks reach registers or macros"
set report [open $out_dir/clock_tree_$corner.txt w]
puts $report [format "%-16s %-6s %6s %10s %10s %10s  %s" clock corner sinks insertion late skew "latest sink"]
foreach clock [lsort [dict keys $arrivals]] {
    set late {}
    set middles {}
    dict for {pin sides} [dict get $arrivals $clock $corner] {
        if {![dict exists $sides min] || ![dict exists $sides max]} {
            check "arrival $clock" 0 "$pin has no early or late arrival"
            continue
        }
        set middle [expr {([dict get $sides min] + [dict get $sides max]) / 2.0}]
        lappend middles [list $middle $pin]
        lappend late [dict get $sides max]
    }
    set middles [lsort -real -index 0 $middles]
    lassign [lindex $middles end] insertion sink
    set skew [expr {$insertion - [lindex $middles 0 0]}]
    puts $report [format "%-16s %-6s %6d %10.1f %10.1f %10.1f  %s" $clock $corner [llength $middles] $insertion \
        [tcl::mathfunc::max {*}$late] $skew $sink]
    check "insertion $clock $corner" [expr {$insertion <= $insertion_limit}] \
        [format "%.1f ps at %s, limit %.0f" $insertion $sink $insertion_limit]
    check "skew $clock $corner" [expr {$skew <= $skew_limit}] [format "%.1f ps over %d sinks, limit %.0f" $skew [llength $middles] $skew_limit]
}
close $report

# threshold voltage share of the logic cells; fill and taps are not counted
set counts {}
set total 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match FILLER* $master] || [string match TAPCELL* $master] || [string match DECAP* $master]} {
        continue
    }
    foreach vt $synth_vts {
        if {[string match *_ASAP7_75t_[vt_tag $vt] $master]} {
            dict incr counts $vt
            incr total
        }
    }
}
set slvt [expr {[dict exists $counts SLVT] ? [dict get $counts SLVT] : 0}]
set share [expr {$total == 0 ? 100.0 : 100.0 * $slvt / $total}]
check "slvt_share $corner" [expr {$total > 0 && $share <= $slvt_limit}] \
    [format "%d of %d logic cells, %.2f%%, limit %.0f%%" $slvt $total $share $slvt_limit]

if {$failures > 0} {
    puts "clock check: $failures failed"
    exit 1
}
puts "clock check: passed"
