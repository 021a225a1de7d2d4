source $::env(FLOW_DIR)/lib/platform.tcl
source $::env(BLOCK_DIR)/setup.tcl
set sdc_path $::env(SDC_CHECK_SDC)
set corner $::env(SDC_CHECK_CORNER)
set result [open $::env(SDC_CHECK_RESULT) w]

proc fail {message} {
    global result
    puts $result "error $message"
    puts "FAIL: $message"
}

# text: the copy must stand alone
set file [open $sdc_path]
set lines [split [read $file] \n]
close $file
set number 0
foreach line $lines {
    incr number
    set code [regsub {^\s*#.*} $line ""]
    if {[regexp {(^|[;\[\{])\s*source\s} $code]} {
        fail "line $number sources a file: [string trim $line]"
    }
    if {[regexp {(^|[\s"'\{\[=])(/|~/)[A-Za-z0-9_.]} $line] || [regexp {/opt\M|\mbuild/} $line]} {
        fail "line $number names a path of the machine: [string trim $line]"
    }
    if {[regexp {::env\M|\$env\(} $code]} {
        fail "line $number reads the environment: [string trim $line]"
    }
}

# design
foreach lib [concat [liberty_files $corner $synth_vts] [macro_liberty_files $macro_masters]] {
    read_liberty $lib
}
read_verilog $::env(SDC_CHECK_NETLIST)
link_design $design_name
read_spef $::env(SDC_CHECK_SPEF)

# sdc, where every warning names an object that matches nothing or a constraint that did not apply
sta::redirect_string_begin
set status [catch {read_sdc $sdc_path} message]
set log [sta::redirect_string_end]
puts -nonewline $log
foreach line [split $log \n] {
    if {[regexp {not found|matche?s? nothing|no (pins|ports|cells|nets|clocks) matched} $line]} {
        fail "an object matches nothing: $line"
    } elseif {[regexp {^(Warning|Error)} $line]} {
        fail "warning while reading the sdc: $line"
    }
}
if {$status} {
    fail "read_sdc stopped: $message"
}

set propagated [llength [lsearch -all -exact [lmap clock [all_clocks] { get_property $clock is_propagated }] 1]]
if {$propagated < [llength [all_clocks]]} {
    puts "the sdc propagates $propagated of [llength [all_clocks]] clocks, so the check propagates all"
    set_propagated_clock [all_clocks]
}

# parasitics; a driver without a load has no net to extract
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    fail "report_parasitic_annotation gave no count: $annotation"
} else {
    set loadless 0
    set section [regexp -inline {Found \d+ unannotated drivers\.\n((?:[ \t]+\S+\n)*)} $annotation]
    set drivers [lmap line [split [string trim [lindex $section 1]] \n] { string trim $line }]
    if {[llength $drivers] != $unannotated} {
        fail "report_parasitic_annotation listed [llength $drivers] of $unannotated unannotated drivers"
    }
    foreach driver $drivers {
        set pin [get_pins -quiet $driver]
        set net [expr {$pin ne "" ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $driver]}]
        if {$net eq ""} {
            fail "unannotated driver $driver has no net to look at"
            continue
        }
        set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
            [get_ports -quiet -of_objects $net -filter "direction == output"]]
        if {[llength $loads]} {
            fail "net [get_full_name $net] of $driver has [llength $loads] loads and no parasitics"
        } else {
            incr loadless
        }
    }
    if {$partial} {
        fail "$partial drivers are partially annotated"
    }
    puts "unannotated drivers $unannotated, all without a load: [expr {$loadless == $unannotated}]"
}

# endpoints, each listed so that the comparison can tell them from the project's own
sta::redirect_string_begin
check_setup -unconstrained_endpoints -verbose
set unconstrained [sta::redirect_string_end]

# the shift copy holds each clock gate's SE at 0 against the 1 that scan_en propagates, which the
# timer reports once for each gate; any other such report stays a failure
set gate_enables {}
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "name == SE"] {
    dict set gate_enables [get_full_name $pin] 1
}
set kept {}
foreach line [split $unconstrained \n] {
    if {[regexp {^Warning 1521: propagated logic value 1 differs from constraint value of 0 on pin (\S+)\.$} $line -> pin]
        && [dict exists $gate_enables $pin]} {
        continue
    }
    lappend kept $line
}
set unconstrained [join $kept \n]
set endpoints [lmap name [regexp -all -inline -line {^\s+\S+$} $unconstrained] { string trim $name }]
if {[regexp {There (?:are|is) (\d+) unconstrained endpoints?} $unconstrained -> count]} {
    if {$count != [llength $endpoints]} {
        fail "check_setup listed [llength $endpoints] of $count unconstrained endpoints"
    }
} elseif {[regexp {\S} $unconstrained]} {
    fail "check_setup: [string trim $unconstrained]"
}
foreach endpoint $endpoints {
    puts $result "unconstrained $endpoint"
}
puts "unconstrained endpoints [llength $endpoints]"

# worst slack
set setup [worst_slack -max]
set hold [worst_slack -min]
puts $result [format "setup %.3f" $setup]
puts $result [format "hold %.3f" $hold]
puts [format "worst setup %.3f ps, hold %.3f ps" $setup $hold]
close $result
