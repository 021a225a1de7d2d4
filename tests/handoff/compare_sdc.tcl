lassign $argv check_dir runs tolerance

proc read_result {path} {
    set found [dict create errors {} unconstrained {}]
    if {![file exists $path]} {
        dict lappend found errors "no result in $path"
        return $found
    }
    set file [open $path]
    foreach line [split [read $file] \n] {
        if {[regexp {^(setup|hold) (-?[0-9.]+)$} $line -> check value]} {
            dict set found $check $value
        } elseif {[regexp {^unconstrained (\S+)$} $line -> endpoint]} {
            dict lappend found unconstrained $endpoint
        } elseif {[regexp {^error (.*)$} $line -> message]} {
            dict lappend found errors $message
        } elseif {$line ne ""} {
            dict lappend found errors "unparsed line in $path: $line"
        }
    }
    close $file
    foreach check {setup hold} {
        if {![dict exists $found $check]} {
            dict lappend found errors "no $check slack in $path"
        }
    }
    return $found
}

set reasons {}
set inherited_reasons {}
if {![llength $runs]} {
    lappend reasons "no mode and corner to check"
}
puts [format "%-8s %-6s %-6s %10s %10s %8s  %s" mode corner check hand-off flow diff unconstrained]
foreach run $runs {
    lassign [split $run _] mode corner
    set handoff [read_result $check_dir/handoff_$run.txt]
    set flow [read_result $check_dir/flow_$run.txt]
    foreach message [dict get $handoff errors] {
        lappend reasons "$mode $corner: $message"
    }
    foreach message [dict get $flow errors] {
        lappend reasons "$mode $corner, flow: $message"
    }

    # every unconstrained endpoint fails, and those that the project's own sdc leaves too are named apart
    set own [dict get $handoff unconstrained]
    set added {}
    set inherited {}
    foreach endpoint $own {
        if {$endpoint in [dict get $flow unconstrained]} {
            lappend inherited $endpoint
        } else {
            lappend added $endpoint
        }
    }
    if {[llength $added]} {
        lappend reasons "$mode $corner: [llength $added] unconstrained endpoints more than the project's sdc: [join [lrange $added 0 4] {, }]"
    }
    if {[llength $inherited]} {
        lappend inherited_reasons "$mode $corner: [llength $inherited] unconstrained endpoints, as with the project's sdc: [join [lrange $inherited 0 2] {, }]"
    }
    set counts "[llength $own] ([llength [dict get $flow unconstrained]] in flow)"

    foreach check {setup hold} {
        if {![dict exists $handoff $check] || ![dict exists $flow $check]} {
            puts [format "%-8s %-6s %-6s %10s %10s %8s  %s" $mode $corner $check - - - $counts]
            continue
        }
        set difference [expr {[dict get $handoff $check] - [dict get $flow $check]}]
        puts [format "%-8s %-6s %-6s %10.3f %10.3f %8.3f  %s" $mode $corner $check [dict get $handoff $check] \
            [dict get $flow $check] $difference $counts]
        if {abs($difference) > $tolerance} {
            lappend reasons [format "%s %s: worst %s slack %.3f ps differs from the flow's %.3f ps by more than %s ps" \
                $mode $corner $check [dict get $handoff $check] [dict get $flow $check] $tolerance]
        }
    }
}

set reasons [concat $reasons $inherited_reasons]
foreach reason $reasons {
    puts "  $reason"
}
if {[llength $reasons]} {
    puts "SDC CHECK FAIL: [lindex $reasons 0][expr {[llength $reasons] > 1 ? " (and [expr {[llength $reasons] - 1}] more)" : ""}]"
    exit 1
}
puts "SDC CHECK PASS"
