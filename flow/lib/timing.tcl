# every warning while the sdc is read names a constraint that matched nothing or did not apply
proc read_flow_sdc {path report} {
    utl::teeStringBegin
    read_sdc $path
    set log [utl::teeStringEnd]
    set warnings [regexp -all -inline -line {^\[WARNING STA-[0-9]+\].*$} $log]
    set file [open $report w]
    puts $file [join $warnings "\n"]
    close $file
    if {[llength $warnings] > 0} {
        error "[llength $warnings] constraints in $path matched nothing or did not apply, see $report"
    }
}

proc require_constrained_endpoints {report} {
    sta::redirect_string_begin
    check_setup -unconstrained_endpoints -verbose
    set text [sta::redirect_string_end]
    set file [open $report w]
    puts -nonewline $file $text
    close $file
    if {[regexp {There are ([0-9]+) unconstrained endpoints} $text -> count]} {
        error "$count unconstrained endpoints, see $report"
    }
}

proc report_clock_slack {report} {
    set file [open $report w]
    puts $file [format "%-16s %10s %12s %10s" clock wns_ps tns_ps failing]
    foreach clock [lsort [lmap object [all_clocks] { get_name $object }]] {
        set paths [find_timing_paths -path_group $clock -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
        if {[llength $paths] == 0} {
            puts $file [format "%-16s %10s %12s %10s" $clock - - -]
            continue
        }
        set worst [get_property [lindex $paths 0] slack]
        set total 0.0
        set failing 0
        foreach path $paths {
            set slack [get_property $path slack]
            if {$slack < 0} {
                set total [expr {$total + $slack}]
                incr failing
            }
        }
        puts $file [format "%-16s %10.1f %12.1f %10d" $clock $worst $total $failing]
    }
    close $file
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded >> $report
}

proc report_vt_share {report vts} {
    set counts {}
    set total 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        foreach vt $vts {
            if {[string match *_ASAP7_75t_[vt_tag $vt] $master]} {
                dict incr counts $vt
                incr total
            }
        }
    }
    set file [open $report w]
    foreach vt $vts {
        set count [expr {[dict exists $counts $vt] ? [dict get $counts $vt] : 0}]
        puts $file [format "%-6s %8d %6.2f%%" $vt $count [expr {100.0 * $count / $total}]]
    }
    close $file
}
