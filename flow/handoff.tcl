source $::env(FLOW_DIR)/lib/platform.tcl
source $::env(FLOW_DIR)/lib/stage.tcl
source $::env(FLOW_DIR)/backend.tcl
source $::env(BLOCK_DIR)/setup.tcl
set build_dir $::env(BUILD_DIR)
set corner $::env(FLOW_CORNER)
set mode $::env(HANDOFF_MODE)
set sdc_dir [expr {[info exists ::env(MODE_SDC_DIR)] ? $::env(MODE_SDC_DIR) : "constraints"}]
set mode_sdc [file join $sdc_dir ${design_name}_$mode.sdc]
set out_dir $::env(HANDOFF_DIR)
file mkdir $out_dir
set started [clock milliseconds]

# flat layout with the mode's constraints, drivers and budgets as the flow times them; one corner a
# session, since with several corners loaded the fast corner takes the slow corner's clock latency
source $platform_dir/liberty_suppressions.tcl
read_db $build_dir/6_final.odb
read_corners
read_spef -corner $corner $build_dir/6_final_$corner.spef
set ::clock_tree_built 1
read_sdc $mode_sdc
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

# every bound is read as set with -ignore_clock_latency, so a bound without it stops the writer
# rather than leave the capture tree out of its arc
set sdc_file [file tempfile sdc_path]
close $sdc_file
write_sdc -no_timestamp $sdc_path
set file [open $sdc_path]
set sdc_text [string map {"\\\n" " "} [read $file]]
close $file
file delete $sdc_path
foreach line [split $sdc_text "\n"] {
    if {[regexp {^set_(max|min)_delay } $line] && ![string match "*-ignore_clock_latency*" $line]} {
        error "handoff: bound without -ignore_clock_latency: $line"
    }
}
set constants [lmap {line port} [regexp -all -inline -line -- {^set_case_analysis \S+ \[get_ports \{([^\}]+)\}\]} $sdc_text] { set port }]

# clock pins
set clock_ports {}
foreach clock [all_clocks] {
    set sources [get_property $clock sources]
    if {[llength $sources] != 1 || ![sta::Pin_is_top_level_port [lindex $sources 0]]} {
        error "handoff: clock [get_name $clock] is not defined on one port"
    }
    dict set clock_ports [get_name $clock] [get_full_name [lindex $sources 0]]
}

proc ps {seconds} {
    return [expr {$seconds * 1e12}]
}

proc port_vertex {port} {
    return [lindex [[sta::get_port_pin [get_ports $port]] vertices] 0]
}

# port driver delay, per edge and side
proc driver_delays {port} {
    set net [[[sta::get_port_pin [get_ports $port]] term] net]
    set loads [expr {$net eq "NULL" ? {} : [get_pins -quiet -of_objects $net -filter "direction == input"]}]
    if {[llength $loads] == 0} {
        return {}
    }
    set delays {}
    foreach side {min max} {
        foreach edge {rise fall} {
            set port_times {}
            set paths [[port_vertex $port] path_iterator $edge $side]
            while {[$paths has_next]} {
                set path [$paths next]
                dict set port_times [lrange [$path tag] 2 4] [ps [$path arrival]]
            }
            $paths finish
            set found {}
            set paths [[lindex [[lindex $loads 0] vertices] 0] path_iterator $edge $side]
            while {[$paths has_next]} {
                set path [$paths next]
                set key [lrange [$path tag] 2 4]
                if {[dict exists $port_times $key]} {
                    lappend found [expr {[ps [$path arrival]] - [dict get $port_times $key]}]
                }
            }
            $paths finish
            if {[llength $found] > 0} {
                dict set delays $side $edge [tcl::mathfunc::$side {*}$found]
            }
        }
    }
    return $delays
}

# an end that the flat timing reaches without a capture clock (a register whose clock is stopped in
# this mode, or a pin where data enters a clock network) is given the clock that still reaches its
# cell on either edge, register clock pins first
proc end_clock {pin} {
    global clock_ports
    set candidates {}
    foreach candidate [get_pins -quiet [get_full_name [sta::Pin_instance $pin]]/*] {
        set library_port [$candidate liberty_port]
        if {$library_port ne "NULL" && [get_property $library_port is_register_clock]} {
            set candidates [linsert $candidates 0 $candidate]
        } else {
            lappend candidates $candidate
        }
    }
    foreach candidate $candidates {
        foreach edge {rise fall} {
            set paths [[lindex [$candidate vertices] end] path_iterator $edge max]
            while {[$paths has_next]} {
                set tag [[$paths next] tag]
                if {[regexp {^\S+ \S+ \S+ (\S+) [v^] \(clock} $tag -> clock] && [dict exists $clock_ports $clock]} {
                    $paths finish
                    return [list $clock rise]
                }
            }
            $paths finish
        }
    }
    return {}
}

# worst value of an arc
proc keep_arc {key edge value side} {
    upvar #0 arcs arcs
    if {![dict exists $arcs $key $side $edge]} {
        dict set arcs $key $side $edge $value
    } elseif {$side eq "min"} {
        dict set arcs $key $side $edge [expr {min($value, [dict get $arcs $key $side $edge])}]
    } else {
        dict set arcs $key $side $edge [expr {max($value, [dict get $arcs $key $side $edge])}]
    }
}

# ports by kind
set inputs {}
set outputs {}
set clock_pins [dict values $clock_ports]
foreach port [lsort -dictionary [lmap port [get_ports *] { get_full_name $port }]] {
    set direction [get_property [get_ports $port] direction]
    if {$port in $clock_pins || $port in $constants} {
        continue
    }
    if {$direction eq "input"} {
        lappend inputs $port
    } elseif {$direction eq "output"} {
        lappend outputs $port
    }
}

# paths from each input, worst end per clock and check
set arcs {}
set raw {}
set unclocked {}
set stopped {}
set worst {}
foreach port $inputs {
    foreach side {max min} {
        foreach edge {rise fall} {
            foreach end [find_timing_paths -${edge}_from [get_ports $port] -path_delay $side \
                    -group_path_count 1000000 -endpoint_path_count 1] {
                if {[$end is_unconstrained]} {
                    continue
                }
                set slack [ps [$end slack]]
                if {![dict exists $worst [list $port $side]] || $slack < [dict get $worst [list $port $side]]} {
                    dict set worst [list $port $side] $slack
                }
                set end_pin [get_property $end endpoint]
                if {[sta::Pin_is_top_level_port $end_pin]} {
                    error "handoff: feedthrough from $port to [get_full_name $end_pin] is not modelled"
                }
                set start_time [ps [[lindex [get_property $end points] 0] arrival]]
                set data [expr {[ps [$end data_arrival_time]] - $start_time}]
                set counted [expr {![$end is_path_delay]}]
                set clock [$end target_clk]
                if {$clock ne "NULL"} {
                    set clock_edge [expr {[[$end target_clk_edge] transition] eq "^" ? "rise" : "fall"}]
                    set related [list [get_name $clock] $clock_edge]
                } else {
                    set related [end_clock $end_pin]
                    if {$related eq ""} {
                        dict lappend unclocked [list $port $side] [list [ps [$end slack]] [get_full_name $end_pin]]
                        continue
                    }
                    dict lappend stopped $port [get_full_name $end_pin]
                }
                lassign $related clock_name clock_edge
                set role [$end check_role]
                switch -- $role {
                    setup - recovery {
                        set value [expr {$data + [ps [$end margin]] - ($counted ? [ps [$end target_clk_delay]] : 0)}]
                    }
                    hold - removal {
                        set value [expr {[ps [$end margin]] + ($counted ? [ps [$end target_clk_delay]] : 0) - $data}]
                    }
                    default {
                        error "handoff: check $role at [get_full_name $end_pin] is not modelled"
                    }
                }
                set type ${role}_[expr {$clock_edge eq "rise" ? "rising" : "falling"}]
                dict lappend raw [list $port [dict get $clock_ports $clock_name] $type] \
                    [list $edge $side $value $counted $clock_edge]
            }
        }
    }
}

# an end behind a pin that a constant blocks is timed flat by a bound from its port and reached by
# no clock, so it has no arc; the port's slack changes only where such an end is its worst
set hidden 0
dict for {key ends} $unclocked {
    set least [tcl::mathfunc::min {*}[lmap end $ends { lindex $end 0 }]]
    if {$least <= [dict get $worst $key]} {
        incr hidden
        puts "handoff: the worst $key end is at [lindex [lsort -real -index 0 $ends] 0 1], which no clock reaches"
    }
}
puts "handoff: [llength [concat {*}[dict values $unclocked]]] ends without a clock left out, from\
    [llength [lsort -unique [lmap key [dict keys $unclocked] { lindex $key 0 }]]] ports, $hidden of them worst at their port"

puts "handoff: [llength [concat {*}[dict values $stopped]]] ends without a capture clock, from\
    [dict size $stopped] ports, checked against the clock that reaches their cell"

# paths to each output, per launching clock
foreach port $outputs {
    foreach side {max min} {
        foreach edge {rise fall} {
            foreach end [find_timing_paths -${edge}_to [get_ports $port] -path_delay $side \
                    -group_path_count 100000 -endpoint_path_count 100000] {
                if {[$end is_unconstrained]} {
                    continue
                }
                set start_pin [get_property $end startpoint]
                if {[sta::Pin_is_top_level_port $start_pin]} {
                    error "handoff: feedthrough from [get_full_name $start_pin] to $port is not modelled"
                }
                set clock [get_property $end startpoint_clock]
                if {$clock eq "NULL" || $clock eq ""} {
                    error "handoff: no launching clock on the path from [get_full_name $start_pin] to $port"
                }
                set start_tag [[lindex [get_property $end points] 0] tag]
                set clock_edge [expr {[lindex $start_tag 4] eq "^" ? "rise" : "fall"}]
                set launch [ps [$clock time $clock_edge]]
                set value [expr {[ps [$end data_arrival_time]] - $launch}]
                set counted [expr {![$end is_path_delay]}]
                set type [expr {$clock_edge eq "rise" ? "rising_edge" : "falling_edge"}]
                dict lappend raw [list $port [dict get $clock_ports [get_name $clock]] $type] \
                    [list $edge $side $value $counted $clock_edge]
            }
        }
    }
}
puts [format "handoff: paths read in %.1f s" [expr {([clock milliseconds] - $started) / 1000.0}]]

# output slews with the loads of the constraints
set slews {}
foreach port $outputs {
    foreach side {max min} {
        foreach edge {rise fall} {
            dict set slews $port $side $edge [ps [[port_vertex $port] slew $edge $side]]
        }
    }
}

# insertion at every register and macro clock pin, midway between early and late arrival
set middles {}
foreach pin [clock_sink_pins] {
    set vertex [lindex [$pin vertices] 0]
    foreach edge {rise fall} {
        set times {}
        foreach side {min max} {
            set paths [$vertex path_iterator $edge $side]
            while {[$paths has_next]} {
                set path [$paths next]
                set mark [expr {$edge eq "rise" ? "\\^" : "v"}]
                if {[regexp "^\\S+ \\S+ \\S+ (\\S+) $mark \\(clock prop\\)" [$path tag] -> clock]} {
                    dict lappend times [list $clock $side] [expr {[ps [$path arrival]] - [ps [[sta::find_clock $clock] time $edge]]}]
                }
            }
            $paths finish
        }
        foreach clock [lsort -unique [lmap key [dict keys $times] { lindex $key 0 }]] {
            if {[dict exists $times [list $clock min]] && [dict exists $times [list $clock max]]} {
                set early [tcl::mathfunc::min {*}[dict get $times [list $clock min]]]
                set late [tcl::mathfunc::max {*}[dict get $times [list $clock max]]]
                dict lappend middles [list $clock $edge] [expr {($early + $late) / 2.0}]
            }
        }
    }
}

# pin capacitance of the routed net, wire and cell pins
set capacitances {}
foreach port [concat $clock_pins $constants $inputs] {
    set net [[[sta::get_port_pin [get_ports $port]] term] net]
    dict set capacitances $port [expr {$net eq "NULL" ? 0.0 : [$net capacitance [sta::cmd_scene] max] * 1e15}]
}

# a top drives each pin into its capacitance as one lump, with no wire, so the driver delays that the
# arcs are counted from are taken again with every input net lumped that way
foreach port [concat $clock_pins $inputs] {
    if {[dict get $capacitances $port] > 0} {
        sta::set_pi_model $port [dict get $capacitances $port] 0 0
    }
}
sta::worst_slack_cmd max
set pin_delays {}
foreach port [concat $clock_pins $inputs] {
    dict set pin_delays $port [driver_delays $port]
}

# arcs from the pins: the budget and the driver belong to the top, and where clock latency counts,
# the tree behind the clock pin stays in the arc
proc pin_delay {port side edge} {
    upvar #0 pin_delays pin_delays
    if {![dict exists $pin_delays $port $side $edge]} {
        error "handoff: no driver delay at $port ($side $edge)"
    }
    return [dict get $pin_delays $port $side $edge]
}
dict for {key entries} $raw {
    lassign $key port related type
    if {[llength [lsort -unique [lmap entry $entries { lindex $entry 3 }]]] > 1} {
        error "handoff: $port has bounded and clocked ends against $related, which one $type arc cannot hold"
    }
    foreach entry $entries {
        lassign $entry edge side value counted clock_edge
        switch -glob -- $type {
            setup_* - recovery_* {
                set value [expr {$value - [pin_delay $port max $edge] + ($counted ? [pin_delay $related min $clock_edge] : 0)}]
                keep_arc $key $edge $value max
            }
            hold_* - removal_* {
                set value [expr {$value + [pin_delay $port min $edge] - ($counted ? [pin_delay $related max $clock_edge] : 0)}]
                keep_arc $key $edge $value max
            }
            default {
                keep_arc $key $edge [expr {$value - ($counted ? [pin_delay $related $side $clock_edge] : 0)}] $side
            }
        }
    }
}

# clock tree paths from the pin
set trees {}
dict for {clock port} $clock_ports {
    foreach edge {rise fall} {
        if {![dict exists $middles [list $clock $edge]]} {
            continue
        }
        set values [dict get $middles [list $clock $edge]]
        set pin_time [expr {([pin_delay $port min $edge] + [pin_delay $port max $edge]) / 2.0}]
        dict set trees $port min $edge [expr {[tcl::mathfunc::min {*}$values] - $pin_time}]
        dict set trees $port max $edge [expr {[tcl::mathfunc::max {*}$values] - $pin_time}]
    }
}

# a late and an early view, since liberty has one delay per arc; the checks are the same in both
set library_corner [dict get $corners $corner]
set file [open [lindex [liberty_files $library_corner RVT] end]]
set kit_header [read $file 20000]
close $file
set conditions [lmap name {nom_process nom_temperature nom_voltage} {
    regexp -- "$name\\s*:\\s*(\[-0-9.\]+)" $kit_header -> value
    set value
}]
set die [[ord::get_db_block] getDieArea]
set area [expr {[microns [$die dx]] * [microns [$die dy]]}]

set buses {}
set scalars {}
set supplies {}
foreach port [lsort -dictionary [lmap port [get_ports *] { get_full_name $port }]] {
    set direction [get_property [get_ports $port] direction]
    if {$direction in {power ground}} {
        lappend supplies $port $direction
    } elseif {[regexp {^(.+)\[([0-9]+)\]$} $port -> base index]} {
        dict lappend buses $base $index
    } else {
        lappend scalars $port
    }
}

proc scalar_group {channel indent name value} {
    puts $channel "$indent$name\(scalar\) \{"
    puts $channel "$indent  values(\"[format %.4f $value]\");"
    puts $channel "$indent\}"
}

proc write_pin {channel indent port side} {
    global arcs trees capacitances slews clock_pins
    set direction [get_property [get_ports $port] direction]
    puts $channel "${indent}pin(\"$port\") \{"
    puts $channel "$indent  direction : $direction;"
    if {$port in $clock_pins} {
        puts $channel "$indent  clock : true;"
    }
    if {[dict exists $capacitances $port]} {
        puts $channel "$indent  capacitance : [format %.4f [dict get $capacitances $port]];"
    }
    foreach kind {min max} {
        if {![dict exists $trees $port $kind]} {
            continue
        }
        puts $channel "$indent  timing() \{"
        puts $channel "$indent    timing_sense : positive_unate;"
        puts $channel "$indent    timing_type : ${kind}_clock_tree_path;"
        foreach edge {rise fall} {
            if {[dict exists $trees $port $kind $edge]} {
                scalar_group $channel "$indent    " cell_$edge [dict get $trees $port $kind $edge]
            }
        }
        puts $channel "$indent  \}"
    }
    foreach key [lsort [lmap key [dict keys $arcs] { expr {[lindex $key 0] eq $port ? $key : [continue]} }]] {
        lassign $key pin related type
        puts $channel "$indent  timing() \{"
        puts $channel "$indent    related_pin : \"$related\";"
        puts $channel "$indent    timing_type : $type;"
        if {[string match *_edge $type]} {
            set values [dict get $arcs $key [expr {[dict exists $arcs $key $side] ? $side : [expr {$side eq "max" ? "min" : "max"}]}]]
            foreach edge {rise fall} {
                if {[dict exists $values $edge]} {
                    scalar_group $channel "$indent    " cell_$edge [dict get $values $edge]
                    scalar_group $channel "$indent    " ${edge}_transition [dict get $slews $port $side $edge]
                }
            }
        } else {
            set values [lindex [dict values [dict get $arcs $key]] 0]
            foreach edge {rise fall} {
                if {[dict exists $values $edge]} {
                    scalar_group $channel "$indent    " ${edge}_constraint [dict get $values $edge]
                }
            }
        }
        puts $channel "$indent  \}"
    }
    puts $channel "$indent\}"
}

foreach {side suffix} {max {} min _early} {
    set library_name ${design_name}_${mode}_$library_corner$suffix
    set channel [open $out_dir/$library_name.lib.new w]
    puts $channel "library ($library_name) \{"
    puts $channel "  delay_model : table_lookup;"
    puts $channel "  time_unit : \"1ps\";"
    puts $channel "  capacitive_load_unit (1,fF);"
    puts $channel "  voltage_unit : \"1V\";"
    puts $channel "  current_unit : \"1mA\";"
    puts $channel "  pulling_resistance_unit : \"1kohm\";"
    puts $channel "  leakage_power_unit : \"1pW\";"
    foreach name {input_threshold_pct output_threshold_pct} {
        foreach edge {rise fall} {
            puts $channel "  ${name}_$edge : 50;"
        }
    }
    foreach {name value} {slew_lower_threshold_pct 10 slew_upper_threshold_pct 90} {
        foreach edge {rise fall} {
            puts $channel "  ${name}_$edge : $value;"
        }
    }
    puts $channel "  slew_derate_from_library : 1;"
    foreach name {nom_process nom_temperature nom_voltage} value $conditions {
        puts $channel "  $name : $value;"
    }
    foreach {port direction} $supplies {
        puts $channel "  voltage_map ($port, [expr {$direction eq "power" ? [lindex $conditions 2] : 0}]);"
    }
    dict for {base indices} $buses {
        set high [tcl::mathfunc::max {*}$indices]
        set low [tcl::mathfunc::min {*}$indices]
        puts $channel "  type ($base) \{"
        puts $channel "    base_type : array;"
        puts $channel "    data_type : bit;"
        puts $channel "    bit_width : [expr {$high - $low + 1}];"
        puts $channel "    bit_from : $high;"
        puts $channel "    bit_to : $low;"
        puts $channel "  \}"
    }
    puts $channel "  cell ($design_name) \{"
    puts $channel "    area : [format %.3f $area];"
    puts $channel "    is_macro_cell : true;"
    puts $channel "    dont_touch : true;"
    puts $channel "    dont_use : true;"
    foreach {port direction} $supplies {
        puts $channel "    pg_pin ($port) \{"
        puts $channel "      voltage_name : $port;"
        puts $channel "      pg_type : primary_$direction;"
        puts $channel "    \}"
    }
    foreach port $scalars {
        write_pin $channel "    " $port $side
    }
    dict for {base indices} $buses {
        set direction [get_property [get_ports $base\[[lindex $indices 0]\]] direction]
        puts $channel "    bus($base) \{"
        puts $channel "      bus_type : $base;"
        puts $channel "      direction : $direction;"
        foreach index [lsort -integer -decreasing $indices] {
            write_pin $channel "      " $base\[$index\] $side
        }
        puts $channel "    \}"
    }
    puts $channel "  \}"
    puts $channel "\}"
    close $channel
    file rename -force $out_dir/$library_name.lib.new $out_dir/$library_name.lib
}

puts [format "handoff: %s %s, %d arcs on %d pins, in %.1f s" $mode $library_corner [dict size $arcs] \
    [llength [lsort -unique [lmap key [dict keys $arcs] { lindex $key 0 }]]] [expr {([clock milliseconds] - $started) / 1000.0}]]
