source $::env(FLOW_DIR)/lib/platform.tcl
source $::env(FLOW_DIR)/lib/stage.tcl
source $::env(BLOCK_DIR)/setup.tcl
set build_dir $::env(BUILD_DIR)
set_thread_count $::env(FLOW_THREADS)

foreach lef [lef_files $synth_vts $macro_masters] {
    read_lef $lef
}
read_def $::env(DRC_DEF)
set block [ord::get_db_block]

# the router's checker on the box around the changed nets' wiring and the revision bits in the eco, a
# micron wider on each side; the base is checked on the same box, since the checker also marks its tiles' edges
set file [open $build_dir/eco_changed_nets.txt]
set names [lsearch -all -inline -not -exact [split [string trim [read $file]] "\n"] ""]
close $file
if {[info exists ::env(DRC_BOX)]} {
    set box $::env(DRC_BOX)
} else {
    set x0 ""
    foreach inst [$block getInsts] {
        if {[regexp {u_revision_bit\.u_(tie_high|tie_low|driver)$} [string map {\\[ [ \\] ]} [$inst getName]]]} {
            set cell_box [$inst getBBox]
            if {$x0 eq ""} {
                lassign [list [$cell_box xMin] [$cell_box yMin] [$cell_box xMax] [$cell_box yMax]] x0 y0 x1 y1
            }
            set x0 [expr {min($x0, [$cell_box xMin])}]
            set y0 [expr {min($y0, [$cell_box yMin])}]
            set x1 [expr {max($x1, [$cell_box xMax])}]
            set y1 [expr {max($y1, [$cell_box yMax])}]
        }
    }
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getWire] eq "NULL"} {
            error "changed net $name has no wiring in $::env(DRC_DEF)"
        }
        set paths [odb::dbWirePathItr]
        $paths begin [$net getWire]
        set path [odb::dbWirePath]
        set path_shape [odb::dbWirePathShape]
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {$x0 eq ""} {
                    lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x0 y0 x1 y1
                }
                set x0 [expr {min($x0, [$shape xMin])}]
                set y0 [expr {min($y0, [$shape yMin])}]
                set x1 [expr {max($x1, [$shape xMax])}]
                set y1 [expr {max($y1, [$shape yMax])}]
            }
        }
    }
    set margin [dbu 1.0]
    set box [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}
drt::check_drc -box $box -output_file $::env(DRC_REPORT).rpt

# markers, and those that touch a changed net
set markers 0
set on_changed 0
set report [open $::env(DRC_REPORT).rpt]
set text [read $report]
close $report
foreach {-> sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
    incr markers
    foreach name [concat $names [lmap name $names { string map {\\[ [ \\] ]} $name }]] {
        if {[string first "net:$name " "$sources "] >= 0} {
            incr on_changed
            break
        }
    }
}
set summary [open $::env(DRC_REPORT) w]
puts $summary [format "box %d %d %d %d markers %d on_changed_nets %d" {*}$box $markers $on_changed]
close $summary
