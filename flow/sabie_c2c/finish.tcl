source $::env(FLOW_DIR)/lib/platform.tcl
source $::env(FLOW_DIR)/lib/stage.tcl
source $::env(FLOW_DIR)/lib/timing.tcl
source $::env(FLOW_DIR)/backend.tcl
source $::env(FLOW_DIR)/lib/revision_wiring.tcl
source $::env(BLOCK_DIR)/setup.tcl
set build_dir $::env(BUILD_DIR)
set flow_sdc $::env(FLOW_SDC)
set corner $::env(FLOW_CORNER)
stage_begin finish_$corner
set_thread_count $::env(FLOW_THREADS)

source $platform_dir/liberty_suppressions.tcl
read_db $build_dir/5_eco.odb
read_corners
set block [ord::get_db_block]
revision_wiring_routed
set ::clock_tree_built 1
read_flow_sdc $flow_sdc [report_file finish_sdc_unmatched_$corner.txt]

# the outputs are written in the slow corner's session, and the others only report
if {$corner eq "slow"} {
    # database, def and netlist before extraction, which drops the router's patches
    write_stage_db $build_dir/6_final.odb
    write_def $build_dir/6_final.def
    write_verilog -remove_cells [get_lib_cells {*/TAPCELL* */FILLER*}] $build_dir/6_final.v

    # gds; the lef paths in a technology file count from the def's folder, so the generated one names
    # them in full, and the fake srams, which have no layout, stay empty cells
    set technology [open $platform_dir/KLayout/asap7.lyt]
    set text [read $technology]
    close $technology
    set lefs [lmap lef [lef_files $synth_vts $macro_masters] { string cat <lef-files> [file normalize $lef] </lef-files> }]
    set technology [open $build_dir/6_final.lyt w]
    puts -nonewline $technology [regsub {<lef-files>.*?</lef-files>} $text [join $lefs ""]]
    close $technology
    set cell_layouts [lmap vt $synth_vts { string cat $platform_dir/gds/asap7sc7p5t_28_ [vt_tag $vt] _220121a.gds }]
    set ::env(GDS_ALLOW_EMPTY) {fake(ram|regfile)_.*}
    exec klayout -zz -rd design_name=$design_name -rd in_def=[file normalize $build_dir/6_final.def] \
        -rd in_files=$cell_layouts -rd seal_file= -rd layer_map= -rd out_file=[file normalize $build_dir/6_final.gds] \
        -rd tech_file=[file normalize $build_dir/6_final.lyt] -r $::env(FLOW_HOME)/util/def2stream.py \
        > [report_file finish_gds.log] 2>@1
}

# parasitics from the platform's extraction rules, which hold one set for both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final_$corner.spef
read_spef -corner $corner $build_dir/6_final_$corner.spef

# reports
report_clock_trees [report_file finish_clock_tree_$corner.txt]
report_corner_slack [report_file finish_slack_$corner.txt]
utl::redirectFileBegin [report_file finish_electrical_$corner.txt]
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::redirectFileEnd
report_cells [report_file finish_area_$corner.txt]
report_vt_share [report_file finish_vt_$corner.txt] $synth_vts
report_clock_slew [report_file finish_clock_slew_$corner.txt] 60.0

# layout checks and picture, once
if {$corner eq "slow"} {
    # signal wires that cross the fifo macro column from west to east, by layer; the macros block
    # M1 to M4 and M5 and M7 run north to south, so the flit buses can cross only on M6
    set column {}
    foreach inst [macro_instances] {
        if {[string match *fifo* [$inst getName]]} {
            set box [$inst getBBox]
            set column [expr {$column eq "" ? [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] :
                [list [expr {min([lindex $column 0], [$box xMin])}] [expr {min([lindex $column 1], [$box yMin])}] \
                      [expr {max([lindex $column 2], [$box xMax])}] [expr {max([lindex $column 3], [$box yMax])}]]}]
        }
    }
    lassign $column column_x0 column_y0 column_x1 column_y1
    set crossing {}
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {[$net isSpecial] || $wire eq "NULL"} {
            continue
        }
        set path_iterator [odb::dbWirePathItr]
        $path_iterator begin $wire
        set path [odb::dbWirePath]
        set shape [odb::dbWirePathShape]
        while {[$path_iterator getNextPath $path]} {
            while {[$path_iterator getNextShape $shape]} {
                set rectangle [$shape cget -shape]
                if {[$rectangle isVia]} {
                    continue
                }
                if {[$rectangle xMin] <= $column_x0 && [$rectangle xMax] >= $column_x1 &&
                    [$rectangle yMax] > $column_y0 && [$rectangle yMin] < $column_y1} {
                    dict incr crossing [[$shape cget -layer] getName]
                }
            }
        }
    }
    set file [open [report_file finish_fifo_column.txt] w]
    puts $file [format "# wires across the fifo column %.3f %.3f %.3f %.3f um" [microns $column_x0] [microns $column_y0] \
        [microns $column_x1] [microns $column_y1]]
    foreach layer [lsort [dict keys $crossing]] {
        puts $file [format "%-4s %8d" $layer [dict get $crossing $layer]]
    }
    close $file

    save_image -resolution [expr {[microns [[$block getDieArea] dy]] / 1200.0}] \
        -display_option {Nets/Power false} -display_option {Nets/Ground false} [report_file finish.png]
}
stage_end
