source $::env(FLOW_DIR)/lib/platform.tcl
source $::env(FLOW_DIR)/lib/stage.tcl
source $::env(BLOCK_DIR)/setup.tcl
source $::env(ECO_DIR)/metal_eco_setup.tcl
set build_dir $::env(BUILD_DIR)
stage_begin metal_eco_edit

read_db $::env(BASE_BUILD)/6_final.odb
set block [ord::get_db_block]

# the flow's layer resistance and capacitance live in the database's technology, which a def does not
# carry; the finish step gives them back to the eco's database
set file [open $build_dir/eco_layer_rc.txt w]
foreach layer [[[ord::get_db] getTech] getLayers] {
    puts $file [list [$layer getName] [$layer getResistance] [$layer getCapacitance] [$layer getEdgeCapacitance]]
}
close $file

proc find_cell {name} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
        error "no cell $name in the base database"
    }
    return $inst
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "[$inst getName]/$pin is not connected"
    }
    return $net
}

# every connection change is logged, and the nets whose pins change are routed again
set log [open [report_file metal_eco_edits.txt] w]
set rerouted {}
proc move_pin {inst pin net} {
    global log rerouted
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
        dict set rerouted [$old getName] $old
    }
    $iterm connect $net
    dict set rerouted [$net getName] $net
    puts $log [format "%s/%s %s -> %s" [$inst getName] $pin [expr {$old eq "NULL" ? "-" : [$old getName]}] [$net getName]]
}

# taps are read from the base before any pin moves
proc connection_net {source} {
    global block
    if {[regexp {^pin:(.+)/([^/]+)$} $source -> cell pin]} {
        return [pin_net [find_cell $cell] $pin]
    }
    if {[regexp {^net:(.+)$} $source -> name]} {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $name]
        }
        return $net
    }
    error "connection source $source is neither pin: nor net:"
}

set taps {}
foreach entry $eco_connections {
    lassign $entry cell pin source
    if {[string match pin:* $source]} {
        dict set taps $source [pin_net [find_cell [string range [lindex [split $source /] 0] 4 end]] [lindex [split $source /] end]]
    }
}

# the rtl copy that the eco was built from must carry the new revision
set csr_file [open $::env(ECO_RTL)/c2c_csr.sv]
set csr_text [read $csr_file]
close $csr_file
lassign $eco_revision revision_from revision_to
if {![regexp {localparam\s+logic\s*\[3:0\]\s*REVISION\s*=\s*4'h([0-9a-fA-F])\s*;} $csr_text -> rtl_revision] ||
    [scan $rtl_revision %x] != $revision_to} {
    error "the eco's rtl copy does not give revision $revision_to"
}

# revision bits flip in place, on M2 alone and with no routing
source $::env(ECO_DIR)/metal_eco_revision.tcl
flip_revision $revision_from $revision_to $log

# spare connections; the spares and their tie nets are dont_touch, which stops any connection change
# (ODB-0370)
set spare_cells {}
foreach entry $eco_connections {
    lassign $entry cell pin source
    set inst [find_cell $cell]
    if {[string match pin:* $source]} {
        set net [dict get $taps $source]
    } else {
        set net [connection_net $source]
    }
    if {[regexp {^gen_spare\[[0-9]+\]\.u_spare\.} $cell]} {
        $inst setDoNotTouch 0
        set old [[$inst findITerm $pin] getNet]
        if {$old ne "NULL"} {
            $old setDoNotTouch 0
        }
        dict set spare_cells $cell $inst
    }
    move_pin $inst $pin $net
}
dict for {cell inst} $spare_cells {
    $inst setDoNotTouch 1
    puts $log [format "spare %s used at %.3f %.3f" $cell [microns [[$inst getBBox] xMin]] [microns [[$inst getBBox] yMin]]]
}
foreach inst [$block getInsts] {
    if {[string match TIE* [[$inst getMaster] getName]] && [string match {gen_spare*} [$inst getName]]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                [$iterm getNet] setDoNotTouch 1
            }
        }
    }
}

# nets to route: every net whose pins changed and that has two pins or more; a rerouted net whose
# base wiring leaves the eco's layers would change a frozen layer
set technology [[ord::get_db] getTech]
set top [[$technology findLayer [lindex $eco_route_layers 1]] getRoutingLevel]
set names {}
set tapped [lmap net [dict values $taps] { $net getName }]
dict for {name net} $rerouted {
    set wire [$net getWire]
    set layers {}
    if {$wire ne "NULL"} {
        set paths [odb::dbWirePathItr]
        $paths begin $wire
        set path [odb::dbWirePath]
        set path_shape [odb::dbWirePathShape]
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $path_shape]} {
                set layer [$path_shape cget -layer]
                dict set layers [$layer getName] 1
                if {[$layer getRoutingLevel] > $top} {
                    error "net $name has wiring on [$layer getName], above the eco's layers"
                }
            }
        }
        odb::dbWire_destroy $wire
    }
    set kind [expr {$name in $tapped ? "tapped" : [dict exists $taps $name] ? "tapped" : "changed"}]
    puts $log [format "%s net %s, base wiring on %s, %d pins" $kind $name \
        [expr {[dict size $layers] ? [join [lsort [dict keys $layers]] " "] : "none"}] [llength [$net getITerms]]]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend names $name
    }
}

close $log

set file [open $build_dir/eco_changed_nets.txt w]
puts $file [join [lsort $names] "\n"]
close $file

write_def $build_dir/eco_patched.def
stage_end
