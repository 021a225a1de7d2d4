# one corner a session: with both loaded, the source latency of the generated leg clocks took the
# slow corner's delays in the fast corner's hold checks, which made cross-domain shift paths look
# 100 ps worse than one corner shows
set corners [dict filter {slow SS fast FF typical TT} key $::env(FLOW_CORNER)]

# setup is repaired at the slow corner and hold at the fast one; the macros have typical views
# only, which the sdc derates
proc read_corners {} {
    global corners synth_vts macro_masters
    define_corners {*}[dict keys $corners]
    dict for {corner library} $corners {
        foreach lib [concat [liberty_files $library $synth_vts] [macro_liberty_files $macro_masters]] {
            read_liberty -corner $corner $lib
        }
    }
}

# the platform's clock wire estimate is 51 ohm/um, while the trees are routed on M4 to M6
proc set_wire_parasitics {} {
    global platform_dir
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
}

proc capture_report {args} {
    sta::redirect_string_begin
    {*}$args
    return [sta::redirect_string_end]
}

# register and macro clock pins; the clock gates are not sinks
proc clock_sink_pins {} {
    set pins {}
    foreach pin [all_registers -clock_pins] {
        if {![string match ICG* [get_property [$pin instance] ref_name]]} {
            lappend pins $pin
        }
    }
    foreach inst [macro_instances] {
        foreach iterm [$inst getITerms] {
            set lib_pin [lindex [get_lib_pins -quiet */[[$inst getMaster] getName]/[[$iterm getMTerm] getName]] 0]
            if {$lib_pin ne "" && [get_property $lib_pin is_clock] && ![get_property $lib_pin is_register_clock]} {
                lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            }
        }
    }
    return $pins
}

# early and late arrival of the rising clock edge at every sink, as clock corner pin side time
proc clock_sink_arrivals {} {
    sta::worst_slack_cmd max
    set arrivals {}
    foreach pin [clock_sink_pins] {
        set vertex [lindex [$pin vertices] 0]
        foreach side {min max} {
            set paths [$vertex path_iterator rise $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner clock]} {
                    continue
                }
                set time [expr {[$path arrival] * 1e12}]
                set key [list $clock $corner [get_full_name $pin] $side]
                if {![dict exists $arrivals {*}$key] || ($side eq "max" ? $time > [dict get $arrivals {*}$key] :
                    $time < [dict get $arrivals {*}$key])} {
                    dict set arrivals {*}$key $time
                }
            }
            $paths finish
        }
    }
    return $arrivals
}

# a sink's place in the tree is midway between its early and late arrival, so that the 5% derate
# of a long tree does not count as skew
proc clock_middles {arrivals clock corner} {
    set middles {}
    dict for {pin sides} [dict get $arrivals $clock $corner] {
        if {[dict exists $sides min] && [dict exists $sides max]} {
            lappend middles [expr {([dict get $sides min] + [dict get $sides max]) / 2.0}]
        }
    }
    return $middles
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# insertion delay of the rising edge from the clock port to every sink, and skew, of every clock
# at each corner
proc report_clock_trees {report} {
    set arrivals [clock_sink_arrivals]
    set file [open $report w]
    puts $file [format "%-16s %-6s %6s %10s %10s %10s %10s  %s" clock corner sinks earliest latest mean skew "latest sink"]
    foreach clock [lsort [dict keys $arrivals]] {
        foreach corner [lsort -decreasing [dict keys [dict get $arrivals $clock]]] {
            set earliest {}
            set latest {}
            dict for {pin sides} [dict get $arrivals $clock $corner] {
                if {[dict exists $sides min] && [dict exists $sides max]} {
                    lappend earliest [dict get $sides min]
                    lappend latest [list [dict get $sides max] $pin]
                }
            }
            set middles [clock_middles $arrivals $clock $corner]
            set last [lindex [lsort -real -index 0 $latest] end]
            puts $file [format "%-16s %-6s %6d %10.1f %10.1f %10.1f %10.1f  %s" $clock $corner [llength $middles] \
                [tcl::mathfunc::min {*}$earliest] [lindex $last 0] [mean $middles] \
                [expr {[tcl::mathfunc::max {*}$middles] - [tcl::mathfunc::min {*}$middles]}] [lindex $last 1]]
        }
    }
    close $file
}

# slew at every input pin of the clock network: sinks, gates, muxes and buffers
proc report_clock_slew {report limit} {
    sta::worst_slack_cmd max
    set slews {}
    foreach pin [get_pins */*] {
        if {[get_property $pin direction] eq "input" && [sta::is_clock $pin]} {
            lappend slews [list [get_property $pin slew_max] [get_full_name $pin]]
        }
    }
    set slews [lsort -real -decreasing -index 0 $slews]
    set over 0
    foreach item $slews {
        if {[lindex $item 0] > $limit} {
            incr over
        }
    }
    set file [open $report w]
    puts $file [format "clock_pins %d worst_ps %.1f limit_ps %.1f over_limit %d" [llength $slews] [lindex $slews 0 0] \
        $limit $over]
    foreach item [lrange $slews 0 9] {
        puts $file [format "%8.1f  %s" {*}$item]
    }
    close $file
}

# worst and total negative slack of each clock, setup and hold at each corner
proc report_corner_slack {report} {
    global corners
    set file [open $report w]
    puts $file [format "%-16s %-6s %-5s %10s %12s %8s" clock corner check wns_ps tns_ps failing]
    foreach clock [lsort [lmap object [all_clocks] { get_name $object }]] {
        foreach corner [dict keys $corners] {
            foreach {check delay} {setup max hold min} {
                set paths [find_timing_paths -path_group $clock -scenes $corner -path_delay $delay \
                    -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
                if {[llength $paths] == 0} {
                    puts $file [format "%-16s %-6s %-5s %10s %12s %8s" $clock $corner $check - - -]
                    continue
                }
                set total 0.0
                set failing 0
                foreach path $paths {
                    set slack [get_property $path slack]
                    if {$slack < 0} {
                        set total [expr {$total + $slack}]
                        incr failing
                    }
                }
                puts $file [format "%-16s %-6s %-5s %10.1f %12.1f %8d" $clock $corner $check \
                    [get_property [lindex $paths 0] slack] $total $failing]
            }
        }
    }
    close $file
}

proc report_cells {report} {
    utl::redirectFileBegin $report
    report_design_area
    report_cell_usage
    utl::redirectFileEnd
}

# both ties of a revision pair carry a via to M2, so that a metal revision moves an M2 connection
# from one to the other; the router gives the tie that drives the bit its own, and the other tie gets
# a V1 and an M2 stub away from its twin, on the second M2 track above or below the row's middle
proc add_revision_stubs {report} {
    set block [ord::get_db_block]
    set technology [[ord::get_db] getTech]
    set via [$technology findVia VIA12]
    set m2 [$technology findLayer M2]
    set stub [dbu 0.2]
    set file [open $report w]
    foreach inst [$block getInsts] {
        set name [string map {\\[ [ \\] ]} [$inst getName]]
        if {![regexp {^(.*u_revision_bit)\.u_tie_(high|low)$} $name -> pair side]} {
            continue
        }
        set iterm [$inst findITerm [expr {$side eq "high" ? "H" : "L"}]]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block [string map {[ \\[ ] \\]} $pair].unused_$side]
            $iterm connect $net
        }
        if {[llength [$net getITerms]] > 1} {
            continue
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }

        # the output pin's vertical M1 bar is 0.135 um from the cell's west edge in either row
        # orientation; the stub runs west from the high tie and east from the low one
        set box [$inst getBBox]
        set x [expr {[$box xMin] + [dbu 0.135]}]
        set y [expr {[$box yMin] + [dbu [expr {[$inst getOrient] eq "MX" ? 0.153 : 0.117}]]}]
        set end [expr {$side eq "high" ? $x - $stub : $x + $stub}]
        set wire [odb::dbWire_create $net]
        set encoder [odb::dbWireEncoder]
        $encoder begin $wire
        $encoder newPath $m2 ROUTED
        $encoder addPoint $end $y
        $encoder addPoint $x $y
        $encoder addTechVia $via
        $encoder end
        puts $file [format "%s %s stub %.3f %.3f to %.3f" $pair $side [microns $x] [microns $y] [microns $end]]
    }
    close $file
}
