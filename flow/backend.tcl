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

# revision bits: a V1 on each tie pin and on the driver's input, all on one M2 track, an M2 bridge
# from the driver's input to the tie whose net it is on, and on the other tie an M2 stub toward the
# input that stops one track pitch short of the input's via. The tie nets become special, so that the
# routers keep off them, and an M2 routing obstruction fills the gap between stub and via. A metal
# revision then moves the bridge from one side to the other on M2 alone.
proc revision_pin_bar {iterm} {
    set bar {}
    foreach shape [$iterm getGeometries] {
        lassign $shape layer rect
        if {[$layer getName] eq "M1" && ($bar eq "" || [$rect dy] > [lindex $bar 3] - [lindex $bar 1])} {
            set bar [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
    }
    if {$bar eq ""} {
        error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no M1 shape"
    }
    return $bar
}

proc revision_net {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

proc add_revision_wiring {report} {
    set block [ord::get_db_block]
    set technology [[ord::get_db] getTech]
    set via [$technology findVia VIA12]
    set m2 [$technology findLayer M2]
    set half [expr {[$m2 getWidth] / 2}]
    set tracks [[$block findTrackGrid $m2] getGridY]
    foreach box [$via getBoxes] {
        if {[$box getTechLayer] eq $m2} {
            set pad [$box xMax]
        } elseif {[[$box getTechLayer] getName] eq "M1"} {
            set enclosure [$box yMax]
        }
    }
    set file [open $report w]
    puts $file "# bit, track y, high tie, driver input and low tie V1 x in um, driving tie"

    set groups {}
    foreach inst [$block getInsts] {
        set name [string map {\\[ [ \\] ]} [$inst getName]]
        if {[regexp {^(.*u_revision_bit)\.(u_tie_high|u_tie_low|u_driver)$} $name -> path cell]} {
            dict set groups $path $cell $inst
        }
    }
    if {[dict size $groups] == 0} {
        error "no revision bits in the design"
    }

    foreach path [lsort -dictionary [dict keys $groups]] {
        set cells [dict get $groups $path]
        foreach cell {u_tie_high u_driver u_tie_low} {
            if {![dict exists $cells $cell]} {
                error "revision bit $path has no $cell"
            }
        }
        set high [dict get $cells u_tie_high]
        set driver [dict get $cells u_driver]
        set low [dict get $cells u_tie_low]
        set high_net [revision_net [$high findITerm H] $path.unused_high]
        set low_net [revision_net [$low findITerm L] $path.unused_low]
        set input [$driver findITerm A]
        if {[$input getNet] ne $high_net && [$input getNet] ne $low_net} {
            error "the driver of revision bit $path is on neither tie"
        }

        # the three pin bars, and the M2 track nearest the middle of their common span that leaves
        # the V1's M1 pad inside every bar
        set bottom -Inf
        set top Inf
        set pin_x {}
        foreach {name iterm} [list high [$high findITerm H] input $input low [$low findITerm L]] {
            lassign [revision_pin_bar $iterm] x0 y0 x1 y1
            dict set pin_x $name [expr {($x0 + $x1) / 2}]
            set bottom [expr {max($bottom, $y0)}]
            set top [expr {min($top, $y1)}]
        }
        set track ""
        foreach y $tracks {
            if {$y - $enclosure >= $bottom && $y + $enclosure <= $top &&
                ($track eq "" || abs(2 * $y - $bottom - $top) < abs(2 * $track - $bottom - $top))} {
                set track $y
            }
        }
        set high_x [dict get $pin_x high]
        set input_x [dict get $pin_x input]
        set low_x [dict get $pin_x low]
        if {$track eq "" || !($high_x < $input_x && $input_x < $low_x)} {
            error "revision bit $path is not placed as high tie, driver and low tie in one row"
        }

        # earlier wiring and gap obstructions of this bit go first
        foreach net [list $high_net $low_net] {
            foreach swire [$net getSWires] {
                odb::dbSWire_destroy $swire
            }
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        foreach obstruction [$block getObstructions] {
            set box [$obstruction getBBox]
            if {[$box getTechLayer] eq $m2 && [$box yMin] == $track - $half && [$box yMax] == $track + $half &&
                [$box xMin] >= $high_x && [$box xMax] <= $low_x} {
                odb::dbObstruction_destroy $obstruction
            }
        }

        set gap [$m2 getPitchY]
        set driving [expr {[$input getNet] eq $high_net ? "high" : "low"}]
        foreach side {high low} net [list $high_net $low_net] tie_x [list $high_x $low_x] {
            set toward [expr {$tie_x < $input_x ? 1 : -1}]
            set swire [odb::dbSWire_create $net FIXED]
            odb::dbSBox_create $swire $via $tie_x $track NONE
            if {$side eq $driving} {
                odb::dbSBox_create $swire $via $input_x $track NONE
                set end $input_x
            } else {
                set end [expr {$input_x - $toward * ($pad + $gap)}]
                set stop [expr {$input_x - $toward * $pad}]
                odb::dbObstruction_create $block $m2 [expr {min($end, $stop)}] [expr {$track - $half}] \
                    [expr {max($end, $stop)}] [expr {$track + $half}]
            }
            odb::dbSBox_create $swire $m2 [expr {min($tie_x, $end)}] [expr {$track - $half}] \
                [expr {max($tie_x, $end)}] [expr {$track + $half}] NONE
            $net setSpecial
            $net setDoNotTouch 1
        }
        puts $file [format "%s %.3f %.3f %.3f %.3f %s" $path [microns $track] [microns $high_x] [microns $input_x] \
            [microns $low_x] $driving]
    }
    close $file
}
