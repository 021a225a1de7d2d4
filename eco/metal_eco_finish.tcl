source $::env(FLOW_DIR)/lib/platform.tcl
source $::env(FLOW_DIR)/lib/stage.tcl
source $::env(BLOCK_DIR)/setup.tcl
set build_dir $::env(BUILD_DIR)
stage_begin metal_eco_finish

# net entries of a def's NETS section, by name
proc net_entries {path} {
    set entries {}
    set file [open $path]
    set inside 0
    set name ""
    while {[gets $file line] >= 0} {
        if {[regexp {^NETS } $line]} {
            set inside 1
        } elseif {[regexp {^END NETS} $line]} {
            break
        } elseif {$inside} {
            if {$name eq "" && [regexp {^\s*- (\S+)} $line -> name]} {
                set text ""
            }
            if {$name ne ""} {
                append text $line "\n"
                if {[regexp {;\s*$} $line]} {
                    dict set entries $name $text
                    set name ""
                }
            }
        }
    }
    close $file
    return $entries
}

# in the scratch def only the changed nets carry routing; each replaces its unrouted entry in the
# patched def
set entries [net_entries $build_dir/eco_routed_scratch.def]
set file [open $build_dir/eco_changed_nets.txt]
set routed {}
foreach name [lsearch -all -inline -not -exact [split [string trim [read $file]] "\n"] ""] {
    if {![dict exists $entries $name] || ![string match "*+ ROUTED *" [dict get $entries $name]]} {
        error "changed net $name has no routing in the scratch def"
    }
    dict set routed $name [dict get $entries $name]
}
close $file
unset entries
set input [open $build_dir/eco_patched.def]
set output [open $build_dir/6_final.def.tmp w]
set inside 0
set skipping 0
set spliced 0
while {[gets $input line] >= 0} {
    if {[regexp {^NETS } $line]} {
        set inside 1
    } elseif {[regexp {^END NETS} $line]} {
        set inside 0
    }
    if {$inside && !$skipping && [regexp {^\s*- (\S+)} $line -> name] && [dict exists $routed $name]} {
        puts -nonewline $output [dict get $routed $name]
        set skipping 1
        incr spliced
    }
    if {$skipping} {
        if {[regexp {;\s*$} $line]} {
            set skipping 0
        }
        continue
    }
    puts $output $line
}
close $input
close $output
if {$spliced != [dict size $routed]} {
    error "spliced $spliced of [dict size $routed] changed nets"
}
file rename -force $build_dir/6_final.def.tmp $build_dir/6_final.def

# database and netlist from the spliced def
read_platform SS
read_def $build_dir/6_final.def
set block [ord::get_db_block]
source $::env(FLOW_DIR)/lib/revision_wiring.tcl

# a def carries no routing layer range either; the block keeps the base's
set technology [[ord::get_db] getTech]
$block setMinRoutingLayer [[$technology findLayer [lindex $signal_layers 0]] getRoutingLevel]
$block setMaxRoutingLayer [[$technology findLayer [lindex $signal_layers 1]] getRoutingLevel]

# nor the layers' resistance and capacitance that the base flow set, which extraction reads; without
# them the eco's parasitics had half the base's resistance on every net
set file [open $build_dir/eco_layer_rc.txt]
foreach line [split [string trim [read $file]] "\n"] {
    lassign $line name resistance capacitance edge
    set layer [$technology findLayer $name]
    $layer setResistance $resistance
    $layer setCapacitance $capacitance
    $layer setEdgeCapacitance $edge
}
close $file

# nor dont_touch, so the spares, the revision cells and their tie nets get it again
foreach inst [$block getInsts] {
    set name [string map {\\[ [ \\] ]} [$inst getName]]
    set master [[$inst getMaster] getName]
    if {([regexp {^gen_spare\[[0-9]+\]\.u_spare\.} $name] && ![string match DFF* $master]) ||
        [regexp {u_revision_bit\.u_(tie_high|tie_low|driver)$} $name]} {
        $inst setDoNotTouch 1
        if {[string match TIE* $master]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    [$iterm getNet] setDoNotTouch 1
                }
            }
        }
    }
}
revision_wiring_routed
write_stage_db $build_dir/6_final.odb
write_verilog -remove_cells [get_lib_cells {*/TAPCELL* */FILLER*}] $build_dir/6_final.v

# gds as the base flow streams it, with the lef paths of the technology file in full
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
    > [report_file metal_eco_gds.log] 2>@1
stage_end
