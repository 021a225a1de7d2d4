source $::env(FLOW_DIR)/lib/platform.tcl
source $::env(FLOW_DIR)/lib/stage.tcl
source $::env(BLOCK_DIR)/setup.tcl
source $::env(ECO_DIR)/metal_eco_setup.tcl
set build_dir $::env(BUILD_DIR)
stage_begin metal_eco_route
set_thread_count $::env(FLOW_THREADS)

# a scratch session from the def, since holding wires in a session read from the odb crashes the
# router
foreach lef [lef_files $synth_vts $macro_masters] {
    read_lef $lef
}
read_def $build_dir/eco_patched.def
set block [ord::get_db_block]
set technology [[ord::get_db] getTech]

set changed {}
set file [open $build_dir/eco_changed_nets.txt]
foreach name [lsearch -all -inline -not -exact [split [string trim [read $file]] "\n"] ""] {
    if {[$block findNet $name] eq "NULL"} {
        error "changed net $name is not in the patched def"
    }
    dict set changed $name 1
}
close $file

# a revision flip alone changes no routed net
if {[dict size $changed] == 0} {
    file copy -force $build_dir/eco_patched.def $build_dir/eco_routed_scratch.def
    file delete -force [report_file metal_eco_drc.rpt]
    stage_end
    exit
}

# every other net is held: its wires and vias become special wiring of the same net, which the
# routers take as fixed shapes
set held 0
set held_shapes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        set paths [odb::dbWirePathItr]
        $paths begin $wire
        set path [odb::dbWirePath]
        set path_shape [odb::dbWirePathShape]
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                set point [$path_shape cget -point]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE
                } else {
                    odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
                }
                incr held_shapes
            }
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts "held $held nets with $held_shapes shapes as special wiring"

# keep-outs from earlier rounds, where the checker found corner spacing between a changed net and a
# held one: the router does not check corner spacing to special wiring
set keepouts 0
if {[file exists $build_dir/eco_route_keepouts.txt]} {
    set file [open $build_dir/eco_route_keepouts.txt]
    foreach line [split [string trim [read $file]] "\n"] {
        lassign $line layer x0 y0 x1 y1
        odb::dbObstruction_create $block [$technology findLayer $layer] [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
        incr keepouts
    }
    close $file
}
puts "$keepouts keep-outs"

# only the changed nets are left to route, on the layers that the eco may change
set_routing_layers -signal [join $eco_route_layers -]
global_route -allow_congestion -verbose
file delete -force [report_file metal_eco_drc.rpt]
detailed_route -output_drc [report_file metal_eco_drc.rpt] -verbose 1
set violations 0
if {[file exists [report_file metal_eco_drc.rpt]]} {
    set drc [open [report_file metal_eco_drc.rpt]]
    set violations [regexp -all -line {^\s*violation type:} [read $drc]]
    close $drc
}
if {$violations > 0} {
    write_def $build_dir/eco_routed_violations.def
    error "$violations routing violations, see [report_file metal_eco_drc.rpt]"
}
write_def $build_dir/eco_routed_scratch.def
stage_end
