source $::env(FLOW_DIR)/lib/platform.tcl
source $::env(FLOW_DIR)/lib/stage.tcl
source $::env(BLOCK_DIR)/setup.tcl
source $::env(ECO_DIR)/metal_eco_revision.tcl
set build_dir $::env(BUILD_DIR)
stage_begin revision_trial

read_db $::env(TRIAL_BASE_DB)
set block [ord::get_db_block]
lassign $::env(TRIAL_REVISION) from to
set from [scan $from %x]
set to [scan $to %x]
set log [open [report_file revision_trial_edits.txt] w]
flip_revision $from $to $log
close $log

# the revision read back through the ties: each driver input's net, and the M2 box of that net that
# joins the tie's V1 to the input's V1
set value 0
set faults {}
set file [open [report_file revision_trial_value.txt] w]
for {set bit 0} {$bit < 4} {incr bit} {
    set path u_csr.gen_revision\[$bit\].u_revision_bit
    set input [[revision_cell $path u_driver] findITerm A]
    set net [$input getNet]
    set high_pin [[revision_cell $path u_tie_high] findITerm H]
    set low_pin [[revision_cell $path u_tie_low] findITerm L]
    set tie_pin [expr {$net eq [$high_pin getNet] ? $high_pin : ($net eq [$low_pin getNet] ? $low_pin : "")}]
    set joined 0
    if {$tie_pin ne ""} {
        lassign [revision_shapes $net] vias wires
        set on_tie {}
        set on_input {}
        foreach item $vias {
            lassign $item via x y
            if {[pin_holds $tie_pin $x $y]} {
                set on_tie [list $x $y]
            } elseif {[pin_holds $input $x $y]} {
                set on_input [list $x $y]
            }
        }
        foreach box $wires {
            lassign $box x0 y0 x1 y1
            if {$on_tie ne "" && $on_input ne "" && $y0 <= [lindex $on_tie 1] && $y1 >= [lindex $on_tie 1] &&
                [lindex $on_tie 1] == [lindex $on_input 1] && $x0 <= min([lindex $on_tie 0], [lindex $on_input 0]) &&
                $x1 >= max([lindex $on_tie 0], [lindex $on_input 0])} {
                set joined 1
            }
        }
    }
    set bit_value [expr {$tie_pin eq $high_pin ? 1 : 0}]
    if {$tie_pin eq "" || !$joined} {
        lappend faults "bit $bit: the driver's input is not joined to a tie by M2"
    }
    set value [expr {$value | ($bit_value << $bit)}]
    puts $file [format "bit %d %d from %s, joined by M2 %s" $bit $bit_value \
        [expr {$tie_pin eq "" ? "no tie" : [[$tie_pin getInst] getName]}] [expr {$joined ? "yes" : "no"}]]
}
puts $file [format "revision 4'h%X wanted 4'h%X" $value $to]
close $file
if {[llength $faults] > 0 || $value != $to} {
    error "the trial reads revision [format %X $value], not [format %X $to]: [join $faults {, }]"
}

revision_wiring_routed
write_stage_db $build_dir/6_final.odb
write_def $build_dir/6_final.def

# gds as the finish stage streams it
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
    > [report_file revision_trial_gds.log] 2>@1
stage_end
