source $::env(FLOW_DIR)/lib/platform.tcl
source $::env(BLOCK_DIR)/setup.tcl
set corner $::env(FLOW_CORNER)
set mode $::env(MODEL_MODE)
set flat_dir $::env(MODEL_FLAT)
set out_dir $::env(MODEL_OUT)
set model_lib $::env(MODEL_LIB)
set early_lib [file rootname $model_lib]_early.lib
file mkdir $out_dir
set started [clock milliseconds]

foreach path [list $model_lib $early_lib $flat_dir/flat.sdc $flat_dir/references.txt $flat_dir/context.v] {
    if {![file exists $path]} {
        error "context: $path is missing"
    }
}

# kit cells for the port drivers only, then the late view of the model for setup and its early view
# for hold
set library [dict get {slow SS fast FF} $corner]
set driver_lib [lsearch -inline -glob [liberty_files $library RVT] *_INVBUF_*]
read_liberty $driver_lib
read_liberty -max $model_lib
read_liberty -min $early_lib
if {[llength [get_lib_cells -quiet */$design_name]] != 2} {
    error "context: $model_lib and $early_lib must each hold one cell $design_name, in libraries of their own names"
}

read_verilog $flat_dir/context.v
link_design ${design_name}_context
set missing {}
foreach port [get_ports *] {
    if {[llength [get_pins -quiet u_block/[get_full_name $port]]] == 0} {
        lappend missing [get_full_name $port]
    }
}
if {[llength $missing] > 0} {
    puts "context: [llength $missing] ports missing from the model: [lrange $missing 0 9]"
    error "context: the model lacks [llength $missing] ports of the block"
}

# clock arrival at each reference pin in the flat session, early then late
set references {}
set file [open $flat_dir/references.txt]
while {[gets $file line] >= 0} {
    lassign $line clock pin early late
    dict set references $clock $pin [dict create min $early max $late]
}
close $file

# the flat constraints on ports and clocks; a budget counted from a reference pin inside the block
# becomes a plain budget on the clock, moved by that pin's flat arrival, late for -max and early for
# -min, which is how the timer reads a reference pin
set file [open $flat_dir/flat.sdc]
set text [string map {"\\\n" " "} [read $file]]
close $file
set kept {}
set dropped {}
foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match #* $line] || [string match current_design* $line]} {
        continue
    }
    set command [lindex [split $line] 0]
    if {$command in {set_input_delay set_output_delay} && [regexp -- {-reference_pin \[get_pins \{([^\}]+)\}\] ?} $line whole pin]} {
        if {![regexp -- {-clock \[get_clocks \{([^\}]+)\}\]} $line -> clock]} {
            error "context: no clock in $line"
        }
        set value [lindex [split $line] 1]
        set line [string map [list $whole {}] $line]
        set sides [lmap side {min max} { expr {[regexp -- " -$side " $line] ? $side : [continue]} }]
        if {[llength $sides] == 0} {
            set sides {min max}
        }
        foreach side $sides {
            if {![dict exists $references $clock $pin $side]} {
                error "context: no flat arrival of $clock at $pin"
            }
            set arrival [dict get $references $clock $pin $side]
            set shifted [expr {$command eq "set_input_delay" ? $value + $arrival : $value - $arrival}]
            set words [lreplace [split $line] 1 1 [format %.3f $shifted]]
            if {[llength $sides] == 2 && ![regexp -- { -(min|max) } $line]} {
                set words [linsert $words 2 -$side]
            }
            lappend kept [join $words]
        }
        continue
    }
    switch -- $command {
        create_clock - set_clock_uncertainty - set_propagated_clock - set_load - set_driving_cell -
        set_input_delay - set_output_delay - set_case_analysis - set_false_path - set_max_delay -
        set_min_delay - set_multicycle_path - set_clock_groups - set_timing_derate - set_input_transition {
            if {[regexp {get_pins|get_cells|get_lib_cells|get_nets} $line]} {
                lappend dropped $line
            } else {
                lappend kept $line
            }
        }
        default {
            error "context: cannot carry $command into the context"
        }
    }
}
set file [open $out_dir/context.sdc w]
puts $file [join $kept "\n"]
close $file
set file [open $out_dir/dropped.sdc w]
puts $file [join $dropped "\n"]
close $file
puts "context: [llength $kept] constraints kept, [llength $dropped] on cells or pins inside the block left out"
read_sdc $out_dir/context.sdc

# the arcs carry the block's own derate, so the top's is kept off the model
set_timing_derate -cell_delay -cell_check -early 1.0 [get_cells u_block]
set_timing_derate -cell_delay -cell_check -late 1.0 [get_cells u_block]

# worst slack of the paths that start or end at each port, in ps
sta::worst_slack_cmd max
set table [open $out_dir/context_ports.txt w]
foreach port [lsort -dictionary [lmap port [get_ports *] { get_full_name $port }]] {
    set slacks {}
    foreach side {slack_max slack_min} {
        set slack [get_property [get_ports $port] $side]
        lappend slacks [expr {abs($slack) > 1e6 ? "-" : [format %.2f $slack]}]
    }
    puts $table [join [list $port {*}$slacks]]
}
close $table

# arrival at each clock pin of the model behind its driver, midway between early and late
set clock_table [open $out_dir/context_clocks.txt w]
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set arrivals {}
        foreach side {min max} {
            set paths [[lindex [[get_pins u_block/[get_full_name $source]] vertices] 0] path_iterator rise $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {[regexp " [get_name $clock] \\^ \\(clock" [$path tag]]} {
                    lappend arrivals [expr {[$path arrival] * 1e12}]
                }
            }
            $paths finish
        }
        if {[llength $arrivals] != 2} {
            error "context: no arrival of [get_name $clock] at the model pin"
        }
        puts $clock_table [format "%s %s %.2f" [get_name $clock] [get_full_name $source] [expr {([lindex $arrivals 0] + [lindex $arrivals 1]) / 2.0}]]
    }
}
close $clock_table

puts [format "context %s %s done in %.1f s" $mode $corner [expr {([clock milliseconds] - $started) / 1000.0}]]
