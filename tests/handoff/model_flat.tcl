source $::env(FLOW_DIR)/lib/platform.tcl
source $::env(FLOW_DIR)/lib/stage.tcl
source $::env(FLOW_DIR)/backend.tcl
source $::env(BLOCK_DIR)/setup.tcl
set corner $::env(FLOW_CORNER)
set mode $::env(MODEL_MODE)
set sdc_dir [expr {[info exists ::env(MODE_SDC_DIR)] ? $::env(MODE_SDC_DIR) : "constraints"}]
set mode_sdc [file join $sdc_dir ${design_name}_$mode.sdc]
set out_dir $::env(MODEL_OUT)
file mkdir $out_dir
set started [clock milliseconds]

foreach path [list $::env(MODEL_DB) $::env(MODEL_SPEF) $mode_sdc] {
    if {![file exists $path]} {
        error "flat: $path is missing"
    }
}

# flat layout, one corner, the mode's own constraints with their drivers
source $platform_dir/liberty_suppressions.tcl
read_db $::env(MODEL_DB)
read_corners
read_spef -corner $corner $::env(MODEL_SPEF)
set ::clock_tree_built 1
read_sdc $mode_sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $out_dir/flat.sdc

# clock ports
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        dict set clock_ports [get_full_name $source] [get_name $clock]
    }
}

# worst slack of the paths that start or end at each port, in ps; ports held by case analysis are
# constants and carry no paths
set file [open $out_dir/flat.sdc]
set sdc_text [read $file]
close $file
set constants [regexp -all -inline -line -- {^set_case_analysis \S+ \[get_ports \{([^\}]+)\}\]} $sdc_text]
set constants [lmap {line port} $constants { set port }]
sta::worst_slack_cmd max
set table [open $out_dir/flat_ports.txt w]
foreach port [lsort -dictionary [lmap port [get_ports *] { get_full_name $port }]] {
    set object [get_ports $port]
    set kind [get_property $object direction]
    if {$kind ni {input output}} {
        continue
    }
    if {$port in $constants} {
        puts $table "$port constant - -"
        continue
    }
    if {[dict exists $clock_ports $port]} {
        set kind clock
    }
    # a port that reaches no cell reads as slack minus its own arrival, so it counts as untimed
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    set loaded [expr {$net ne "NULL" && [llength [$net getITerms]] > 0}]
    set slacks {}
    foreach side {slack_max slack_min} {
        set slack [get_property $object $side]
        lappend slacks [expr {!$loaded || abs($slack) > 1e6 ? "-" : [format %.2f $slack]}]
    }
    puts $table [join [list $port $kind {*}$slacks]]
}
close $table

# clock arrival at the reference pins of the port budgets, early and late
set arrivals [clock_sink_arrivals]
set references [open $out_dir/references.txt w]
foreach {match clock pin} [regexp -all -inline -- {-clock \[get_clocks \{([^\}]+)\}\][^\n]*?-reference_pin \[get_pins \{([^\}]+)\}\]} $sdc_text] {
    if {[info exists seen($clock,$pin)]} {
        continue
    }
    set seen($clock,$pin) 1
    if {![dict exists $arrivals $clock $corner $pin min] || ![dict exists $arrivals $clock $corner $pin max]} {
        error "flat: no arrival of $clock at reference pin $pin"
    }
    puts $references [format "%s %s %.3f %.3f" $clock $pin [dict get $arrivals $clock $corner $pin min] \
        [dict get $arrivals $clock $corner $pin max]]
}
close $references

# insertion from each clock pin, taken midway between early and late arrival at every register and
# macro clock pin; the driver on the pin is taken off at the first cell input behind it, since the
# model is written without it
set insertion [open $out_dir/flat_clocks.txt w]
dict for {port clock} $clock_ports {
    if {![dict exists $arrivals $clock $corner]} {
        puts $insertion [format "%s %s 0 - - - -" $clock $port]
        continue
    }
    set driver {}
    foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set load [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set middle {}
        foreach side {min max} {
            set paths [[lindex [$load vertices] 0] path_iterator rise $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {[regexp "^\\S+ $corner \\S+ $clock \\^ \\(clock prop\\)" [$path tag]]} {
                    lappend middle [expr {[$path arrival] * 1e12}]
                }
            }
            $paths finish
        }
        if {[llength $middle] == 2} {
            lappend driver [mean $middle]
        }
    }
    if {[llength $driver] == 0} {
        error "flat: no arrival of $clock behind port $port"
    }
    set driver [tcl::mathfunc::min {*}$driver]
    set middles [lmap value [clock_middles $arrivals $clock $corner] { expr {$value - $driver} }]
    puts $insertion [format "%s %s %d %.2f %.2f %.2f %.2f" $clock $port [llength $middles] $driver \
        [tcl::mathfunc::min {*}$middles] [mean $middles] [tcl::mathfunc::max {*}$middles]]
}
close $insertion

# wrapper for the model, with the block's own port names
set buses {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$direction ni {input output}} {
        continue
    }
    if {[regexp {^(.+)\[([0-9]+)\]$} $name -> base index]} {
        set high [expr {[dict exists $buses $base] ? max($index, [lindex [dict get $buses $base] 1]) : $index}]
        dict set buses $base [list $direction $high]
    } else {
        dict set buses $name [list $direction -1]
    }
}
set wrapper [open $out_dir/context.v w]
puts $wrapper "module ${design_name}_context ([join [dict keys $buses] {, }]);"
dict for {name shape} $buses {
    lassign $shape direction high
    puts $wrapper "  $direction [expr {$high < 0 ? {} : "\[$high:0\] "}]$name;"
}
puts $wrapper "  $design_name u_block ([join [lmap name [dict keys $buses] { string cat . $name ( $name ) }] {, }]);"
puts $wrapper "endmodule"
close $wrapper

puts [format "flat %s %s done in %.1f s" $mode $corner [expr {([clock milliseconds] - $started) / 1000.0}]]
