source $::env(FLOW_DIR)/lib/platform.tcl
source $::env(FLOW_DIR)/lib/stage.tcl
source $::env(BLOCK_DIR)/setup.tcl
source $::env(ECO_DIR)/metal_eco_revision.tcl
set_thread_count $::env(FLOW_THREADS)

read_db $::env(DRC_DB)
revision_wiring_special
set block [ord::get_db_block]
set technology [[ord::get_db] getTech]
set m2 [$technology findLayer M2]
set half [expr {[$m2 getWidth] / 2}]

# the box of the four revision bits, a micron wider on each side
set x0 ""
set nets {}
for {set bit 0} {$bit < 4} {incr bit} {
    set path u_csr.gen_revision\[$bit\].u_revision_bit
    foreach {name pin} {u_tie_high H u_driver A u_tie_low L} {
        set inst [revision_cell $path $name]
        set box [$inst getBBox]
        if {$x0 eq ""} {
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        }
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
        dict set nets [[[$inst findITerm $pin] getNet] getName] [[$inst findITerm $pin] getNet]
    }
}
set margin [dbu 1.0]
set box [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]

# the checker takes special wiring as fixed and never checks two fixed shapes against each other, so
# the tie nets are turned into ordinary wiring of the same shapes for the check; the M2 obstructions
# in their gaps are routing blockages, not mask shapes, and go too
dict for {name net} $nets {
    lassign [revision_shapes $net] vias wires
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    foreach item $vias {
        lassign $item via x y
        $encoder newPath [$via getBottomLayer] ROUTED
        $encoder addPoint $x $y
        $encoder addTechVia $via
    }
    foreach wire $wires {
        lassign $wire wx0 wy0 wx1 wy1
        $encoder newPath $m2 ROUTED
        $encoder addPoint [expr {$wx0 + $half}] [expr {($wy0 + $wy1) / 2}]
        $encoder addPoint [expr {$wx1 - $half}] [expr {($wy0 + $wy1) / 2}]
    }
    $encoder end
}
foreach obstruction [$block getObstructions] {
    set obstruction_box [$obstruction getBBox]
    if {[$obstruction_box getTechLayer] eq $m2 && [$obstruction_box xMin] >= [lindex $box 0] &&
        [$obstruction_box xMax] <= [lindex $box 2] && [$obstruction_box yMin] >= [lindex $box 1] &&
        [$obstruction_box yMax] <= [lindex $box 3]} {
        odb::dbObstruction_destroy $obstruction
    }
}
drt::check_drc -box $box -output_file $::env(DRC_REPORT).rpt

# markers, and those on a tie net of the revision bits
set markers 0
set on_revision 0
set file [open $::env(DRC_REPORT).rpt]
set text [read $file]
close $file
foreach {-> sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
    incr markers
    foreach name [dict keys $nets] {
        if {[string first "net:$name " "$sources "] >= 0} {
            incr on_revision
            break
        }
    }
}
set summary [open $::env(DRC_REPORT) w]
puts $summary [format "box %.3f %.3f %.3f %.3f markers %d on_revision_nets %d" {*}[lmap value $box { microns $value }] \
    $markers $on_revision]
close $summary
