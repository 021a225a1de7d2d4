source $::env(FLOW_DIR)/lib/platform.tcl
source $::env(FLOW_DIR)/lib/stage.tcl
source $::env(FLOW_DIR)/lib/timing.tcl
source $::env(FLOW_DIR)/backend.tcl
source $::env(BLOCK_DIR)/setup.tcl
set corner $::env(FLOW_CORNER)
set out_dir $::env(CHECK_OUT)
file mkdir $out_dir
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

# endpoints by class
# a clock gate whose SE is tied, such as each occ's pulse gate, has no scan_en path and is counted apart
set classes [dict create scan_flop {} clock_gate {} scan_mux {}]
set tied 0
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*"] -filter "name == SE"] {
    dict lappend classes scan_flop [get_full_name $pin]
}
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "name == SE"] {
    set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $drivers] == 1 && [string match TIE* [get_property [get_cells -of_objects $drivers] ref_name]]} {
        incr tied
        continue
    }
    dict lappend classes clock_gate [get_full_name $pin]
}
foreach pin [get_pins -quiet u_occ_*.u_scan_mux.u_mux/B2] {
    dict lappend classes scan_mux [get_full_name $pin]
}
set class_of {}
dict for {class pins} $classes {
    foreach pin $pins {
        dict set class_of $pin $class
    }
}

# worst path into each endpoint; a search from the port under the flow constraints ran for over half
# an hour without ending, so the paths are found by endpoint and their startpoint is checked instead
set endpoints [get_pins [dict keys $class_of]]
set slacks {}
foreach delay {max min} {
    set kind [expr {$delay eq "max" ? "setup" : "hold"}]
    set path_ends [find_timing_paths -path_delay $delay -to $endpoints -group_path_count 1000000 -endpoint_path_count 1]
    foreach path_end $path_ends {
        set pin [get_full_name [get_property $path_end endpoint]]
        set start [get_full_name [get_property $path_end startpoint]]
        set slack [get_property $path_end slack]
        if {![dict exists $class_of $pin]} {
            check "endpoint $kind" 0 "$pin is not an expected endpoint"
            continue
        }
        if {![string is double -strict $slack]} {
            check "slack $kind" 0 "$pin has slack '$slack'"
            continue
        }
        if {$start ne "scan_en"} {
            check "startpoint $kind" 0 "$pin is reached from $start, not scan_en"
            continue
        }
        if {![dict exists $slacks $pin $kind] || $slack < [dict get $slacks $pin $kind]} {
            dict set slacks $pin $kind $slack
        }
    }
}

# slack per endpoint, and the worst per class and kind
set file [open $out_dir/scan_enable_$corner.txt w]
puts $file [format "%-10s %-6s %10s %10s  %s" class corner setup hold endpoint]
set worst {}
set untimed {}
foreach pin [lsort [dict keys $class_of]] {
    set class [dict get $class_of $pin]
    set figures {}
    foreach kind {setup hold} {
        if {![dict exists $slacks $pin $kind]} {
            lappend figures -
            dict lappend untimed $class,$kind $pin
            continue
        }
        set slack [dict get $slacks $pin $kind]
        lappend figures [format %.1f $slack]
        if {![dict exists $worst $class,$kind] || $slack < [lindex [dict get $worst $class,$kind] 0]} {
            dict set worst $class,$kind [list $slack $pin]
        }
        if {![dict exists $worst $kind] || $slack < [lindex [dict get $worst $kind] 0]} {
            dict set worst $kind [list $slack $pin]
        }
    }
    puts $file [format "%-10s %-6s %10s %10s  %s" $class $corner {*}$figures $pin]
}
close $file

puts [format "%-10s %-6s %9s %10s %10s  %s" class corner endpoints setup hold "worst setup endpoint"]
foreach class [dict keys $classes] {
    set figures {}
    foreach kind {setup hold} {
        lappend figures [expr {[dict exists $worst $class,$kind] ? [format %.1f [lindex [dict get $worst $class,$kind] 0]] : "-"}]
    }
    set at [expr {[dict exists $worst $class,setup] ? [lindex [dict get $worst $class,setup] 1] : "-"}]
    puts [format "%-10s %-6s %9d %10s %10s  %s" $class $corner [llength [dict get $classes $class]] {*}$figures $at]
}
puts "clock gates with a tied SE: $tied"

# verdict
dict for {class pins} $classes {
    check "endpoints $class $corner" [expr {[llength $pins] > 0}] "[llength $pins] endpoints"
    foreach kind {setup hold} {
        set open [expr {[dict exists $untimed $class,$kind] ? [dict get $untimed $class,$kind] : {}}]
        set detail "[expr {[llength $pins] - [llength $open]}] timed, [llength $open] without a $kind path from scan_en"
        if {[llength $open] > 0} {
            append detail ", first [lindex $open 0]"
        }
        check "constrained $class $kind $corner" [expr {[llength $pins] > 0 && [llength $open] == 0}] $detail
    }
}
foreach kind {setup hold} {
    if {![dict exists $worst $kind]} {
        check "$kind $corner" 0 "no path timed"
        continue
    }
    lassign [dict get $worst $kind] slack pin
    check "$kind $corner" [expr {$slack >= 0}] [format "worst %.1f ps at %s (%s)" $slack $pin [dict get $class_of $pin]]
    utl::redirectFileBegin $out_dir/worst_${kind}_$corner.txt
    report_checks -path_delay [expr {$kind eq "setup" ? "max" : "min"}] -to [get_pins $pin] -format full_clock_expanded
    utl::redirectFileEnd
}

if {$failures > 0} {
    puts "scan enable check: $failures failed"
    exit 1
}
puts "scan enable check: passed"
