source $::env(BLOCK_DIR)/setup.tcl
source $::env(FLOW_DIR)/lib/platform.tcl
set corner $::env(CHECK_CORNER)
set netlist $::env(CHECK_NETLIST)
set spef $::env(CHECK_SPEF)
set failures {}

proc give_up {reason} {
    global corner
    puts "VIEWS CHECK FAIL: netlist and spef at $corner: $reason"
    exit 1
}

proc captured {command} {
    sta::redirect_string_begin
    set error [catch {uplevel 1 $command} message]
    set text [sta::redirect_string_end]
    if {$error} {
        give_up "[lindex $command 0] stopped: $message"
    }
    return $text
}

foreach path [list $netlist $spef] {
    if {![file readable $path]} {
        give_up "$path is missing"
    }
}

# the kit's physical-only cells: fillers and taps carry no timing model and connect to nothing
set physical_only {}
foreach lef [lrange [lef_files $synth_vts {}] 1 end] {
    set file [open $lef]
    set master ""
    foreach line [split [read $file] "\n"] {
        if {[regexp {^\s*MACRO\s+(\S+)} $line -> master]} {
            continue
        }
        if {[regexp {^\s*CLASS\s+CORE\s+(SPACER|WELLTAP)\s*;} $line] && $master ne ""} {
            dict set physical_only $master 1
        }
    }
    close $file
}
if {[dict size $physical_only] == 0} {
    give_up "no filler or tap cell found in the kit's lef"
}

# libraries of the corner, without the warning that the platform also silences (STA 1212)
suppress_msg 1212
foreach library [concat [liberty_files $corner $synth_vts] [macro_liberty_files $macro_masters]] {
    captured [list read_liberty $library]
}

# link
captured [list read_verilog $netlist]
set link_log [captured [list link_design $design_name]]
set black_boxes {}
set link_problems {}
foreach line [split [string trim $link_log] "\n"] {
    if {[regexp {module (\S+) not found\. Creating black box for (\S+)\.$} $line -> module instance]} {
        dict incr black_boxes $module
    } elseif {$line ne ""} {
        lappend link_problems $line
    }
}
set instances [get_cells *]
set missing {}
set physical 0
foreach instance $instances {
    if {[$instance liberty_cell] ne "NULL"} {
        continue
    }
    set cell [get_property $instance ref_name]
    if {[dict exists $physical_only $cell] && [llength [get_pins -quiet -of_objects $instance]] == 0} {
        incr physical
    } else {
        dict incr missing $cell
    }
}
puts "netlist at $corner: [llength $instances] instances, [llength [get_ports *]] ports, [llength [get_nets *]] nets"
puts "  $physical physical-only instances without a timing model ([join [lsort [dict keys $black_boxes]] {, }])"
if {[dict size $missing] > 0 || [llength $link_problems] > 0} {
    lappend failures "[dict size $missing] cells missing [join [lrange [dict keys $missing] 0 3] {, }],\
        [llength $link_problems] other link messages [lindex $link_problems 0]"
}

# parasitics of every net with a load. A driver with nothing to drive has no wire, so the spef holds no
# net for it.
set spef_log [string trim [captured [list read_spef $spef]]]
if {$spef_log ne ""} {
    lappend failures "read_spef: [lindex [split $spef_log "\n"] 0]"
}
set file [open $spef]
set spef_nets [regexp -all -line {^\*D_NET } [read $file]]
close $file
set annotation [captured {report_parasitic_annotation -report_unannotated}]
set section ""
set counts {}
set unannotated {}
foreach line [split [string trim $annotation] "\n"] {
    if {[regexp {^Found ([0-9]+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
        dict set counts $kind $count
        set section $kind
    } elseif {[regexp {^ (\S+)$} $line -> name] && $section ne ""} {
        dict lappend unannotated $section $name
    } else {
        give_up "report_parasitic_annotation: line not understood: $line"
    }
}
if {![dict exists $counts unannotated] || ![dict exists $counts "partially unannotated"]} {
    give_up "report_parasitic_annotation gave no driver counts"
}
set dangling 0
set loaded {}
if {[dict exists $unannotated unannotated]} {
    foreach name [dict get $unannotated unannotated] {
        # a port's net carries the port's name in the flat netlist
        if {[get_pins -quiet $name] ne ""} {
            set net [get_nets -quiet -of_objects [get_pins $name]]
        } elseif {[get_ports -quiet $name] ne ""} {
            set net [get_nets -quiet $name]
        } else {
            give_up "unannotated driver $name is neither a pin nor a port"
        }
        set loads 0
        if {$net ne ""} {
            set loads [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] +
                [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
        }
        if {$loads == 0} {
            incr dangling
        } else {
            lappend loaded $name
        }
    }
}
set partial [dict get $counts "partially unannotated"]
puts "spef at $corner: $spef_nets nets in [file tail $spef], [dict get $counts unannotated] unannotated drivers\
    ($dangling with no load, [llength $loaded] with loads), $partial partially annotated"
if {[llength $loaded] > 0 || $partial > 0 || [dict get $counts unannotated] != $dangling} {
    lappend failures "[llength $loaded] unannotated drivers with loads [join [lrange $loaded 0 2] {, }], $partial partially annotated"
}

if {[llength $failures] > 0} {
    puts "VIEWS CHECK FAIL: netlist and spef at $corner: [join $failures {, }]"
    exit 1
}
puts "netlist and spef at $corner: pass"
