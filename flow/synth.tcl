yosys -import
set start [clock milliseconds]
source $::env(FLOW_DIR)/lib/platform.tcl
source $::env(BLOCK_DIR)/setup.tcl
set build_dir $::env(BUILD_DIR)
set reports_dir $build_dir/reports
file mkdir $reports_dir

set primary [vt_tag [lindex $synth_vts 0]]
set libs [liberty_files $synth_corner $synth_vts]
set flop_lib [lindex [liberty_files $synth_corner [lindex $synth_vts 0]] end]
foreach lib [concat $libs [macro_liberty_files $macro_masters]] {
    read_liberty -lib $lib
}

set slang_args [list -D SYNTHESIS --top $design_name --keep-hierarchy]
foreach dir $::env(RTL_INCLUDES) {
    lappend slang_args -I$dir
}
foreach define $::env(RTL_DEFINES) {
    lappend slang_args -D$define
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $design_name

# assertions of the rtl are for simulation and formal checks only
chformal -remove

# kit cells and macros instantiated in the rtl stay as written
setattr -set keep 1 t:*_ASAP7_75t_*
foreach master $macro_masters {
    setattr -set keep 1 t:$master
}

# unit instances, for the scan step
set units [open $build_dir/1_synth_units.txt w]
foreach module [split [string trim [tee -q -s result.string select -list-mod c2c_*]] "\n"] {
    if {[regexp {^\\?(c2c_[a-z0-9_]+)\$[^.]+\.(.+)$} $module -> unit path]} {
        puts $units "$unit $path"
    }
}
close $units

synth -top $design_name -flatten -noabc -extra-map +/choices/kogge-stone.v
opt -purge

# register names follow the rtl, so that equivalence and crossing checks can pair them
splitnets
yosys rename -wire -suffix _reg t:*DFF*

set dont_use_args {}
foreach cell $dont_use_cells {
    lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt
setundef -zero

set abc_script $build_dir/abc_delay.script
set script [open $abc_script w]
foreach command [list strash "&get -n" "&fraig -x" "&put" dc2 strash "&get -n" "&dch -f" \
    "&nf -D $synth_delay_target_ps" "&put" "buffer -p" "upsize -D $synth_delay_target_ps" \
    "dnsize -D $synth_delay_target_ps" "stime -p"] {
    puts $script $command
}
close $script
# each mapped net is driven and loaded as by small buffers, four of them on the load
set constraints [open $build_dir/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_$primary"
puts $constraints "set_load 3.9"
close $constraints
set liberty_args [join [lmap lib $libs { list -liberty $lib }]]
abc -D $synth_delay_target_ps -script $abc_script -constr $build_dir/abc.constr {*}$liberty_args {*}$dont_use_args

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$primary H -locell TIELOx1_ASAP7_75t_$primary L
insbuf -buf BUFx2_ASAP7_75t_$primary A Y
check -assert -mapped
tee -o $reports_dir/synth_check.txt check

set stat_libs [join [lmap lib [concat $libs [macro_liberty_files $macro_masters]] { list -liberty $lib }]]
set stat_text [tee -q -o $reports_dir/synth_stat.txt -s result.string stat {*}$stat_libs]
regexp {Chip area for module [^:]*: ([0-9.]+)} $stat_text -> chip_area

proc count_cells {pattern} {
    return [llength [split [string trim [tee -q -s result.string select -list t:$pattern]] "\n"]]
}

# cell count summary; the count sets READ_TAGS and slvt is held to its share here
set total [count_cells *]
set macros [count_cells fake*]
set standard [expr {$total - $macros}]
set summary [open $reports_dir/synth_stat.txt a]
puts $summary "\nsummary"
puts $summary [format "%-22s %8d" cells $total]
puts $summary [format "%-22s %8d" standard_cells $standard]
puts $summary [format "%-22s %8d" macros $macros]
puts $summary [format "%-22s %8d" flops [count_cells DFF*]]
puts $summary [format "%-22s %8d" scan_candidates [count_cells ${flop_cell}_*]]
puts $summary [format "%-22s %8d" clock_gates [count_cells ICG*]]
foreach vt $synth_vts {
    set count [count_cells *_ASAP7_75t_[vt_tag $vt]]
    set share($vt) [expr {double($count) / $standard}]
    puts $summary [format "%-22s %8d %6.2f%%" cells_$vt $count [expr {100.0 * $share($vt)}]]
}
puts $summary [format "%-22s %10.1f" area_um2 $chip_area]
close $summary
if {$share(SLVT) > $slvt_share_max} {
    error "slvt share [format %.3f $share(SLVT)] is over $slvt_share_max"
}

set runtime [open $reports_dir/runtime_synth.txt w]
puts $runtime [format "synth %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]
close $runtime
write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v.tmp
file rename -force $build_dir/1_synth.v.tmp $build_dir/1_synth.v
