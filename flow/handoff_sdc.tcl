source $::env(FLOW_DIR)/lib/platform.tcl
source $::env(FLOW_DIR)/lib/stage.tcl
source $::env(FLOW_DIR)/lib/timing.tcl
source $::env(FLOW_DIR)/backend.tcl
source $::env(BLOCK_DIR)/setup.tcl
set build_dir $::env(BUILD_DIR)
set mode $::env(HANDOFF_MODE)
set sdc_dir [expr {[info exists ::env(MODE_SDC_DIR)] ? $::env(MODE_SDC_DIR) : "constraints"}]
set mode_sdc [file join $sdc_dir ${design_name}_$mode.sdc]
set out_dir $::env(HANDOFF_DIR)
file mkdir $out_dir

# both corners are loaded, so that at_mean_arrival picks for each clock the register nearest the mean
# arrival at SS and at FF together, and one sdc serves both corners
# the mode sdcs create no generated clocks, so the latency hazard of several corners does not apply
set corners {slow SS fast FF}
source $platform_dir/liberty_suppressions.tcl
read_db $build_dir/6_final.odb
read_corners
dict for {corner library} $corners {
    read_spef -corner $corner $build_dir/6_final_$corner.spef
}
set ::clock_tree_built 1

# in shift the registers behind the icgs are counted for the mean arrival only with SE held at 0,
# the same line that the copy ends with
set gated_enables [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG* && name !~ u_occ_*"] -filter "name == SE"]
if {$mode eq "shift"} {
    set_case_analysis 0 $gated_enables
}
read_sdc $mode_sdc
set_propagated_clock [all_clocks]

# flattened copy
# every constraints file is copied in at its source line, the arrival helper is left out, and each
# budget that counted from at_mean_arrival names its reference pin, so the copy needs no script
set helper /opt/signoff/sdc.tcl
set references {}
set propagated_written 0

proc flatten_sdc {path} {
    global helper references propagated_written sdc_dir
    set file [open $path]
    set lines [split [string trimright [read $file] \n] \n]
    close $file
    set text ""
    foreach line $lines {
        if {[regexp {^\s*source\s+(\S+)\s*$} $line -> sourced]} {
            if {$sourced eq $helper} {
                continue
            }
            if {[file pathtype $sourced] ne "relative" || !([string match constraints/* $sourced] || [string match $sdc_dir/* $sourced])} {
                error "$path sources $sourced, which is neither a constraints file nor the arrival helper"
            }
            set included [flatten_sdc $sourced]
            append text $included
            if {!$propagated_written && [regexp -line {^\s*create_clock\s} $included]} {
                append text "\n# the port budgets count from the built trees\nset_propagated_clock \[all_clocks\]\n"
                set propagated_written 1
            }
            continue
        }

        if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> name clock]} {
            set words [at_mean_arrival $clock]
            if {[llength $words] != 4 || [lindex $words 2] ne "-reference_pin"} {
                error "at_mean_arrival $clock gave no reference pin: $words"
            }
            set pin [get_full_name [lindex $words 3]]
            dict set references $name "-clock $clock -reference_pin \[get_pins {$pin}\]"
            append text "# budgets on $clock count from [file dirname $pin], the register nearest its mean arrival at SS and FF\n"
            continue
        }

        dict for {name words} $references {
            set line [string map [list "{*}\$$name" $words] $line]
            if {[regexp [format {\$\{?%s\M} $name] $line]} {
                error "$path uses \$$name other than as {*}\$$name: $line"
            }
        }
        if {![regexp {^\s*#} $line] && [regexp {at_mean_arrival|mean_clock_arrival|(^|[;\[])\s*source\s|::env} $line]} {
            error "$path has a line that the copy cannot resolve: $line"
        }
        append text $line\n
    }
    return $text
}

set text [flatten_sdc $mode_sdc]
if {!$propagated_written} {
    error "$mode_sdc creates no clock in a sourced file"
}
# opensta endpoints
# each mode's copy ends with lines for opensta, which counts a path as unconstrained when it starts
# at a port without a clocked input delay, even under a bound, or reaches a register only through
# an icg whose unconditional clock arc is switched off by a constant on its enable pins
# the lines refer held ports to the tester's clock and leave every bound and exception in force
set held_port_lines {
# the tester drives the held ports on scan_clk, so they are referred to it, and the bound and the
# hold false path on held_inputs still decide how their paths are timed
set_input_delay -clock scan_clk 0 $held_inputs
}
set reset_lines {
# in test mode each reset drives its domain directly while the tester holds it on scan_clk, so it
# is referred to scan_clk, and the reset bound and hold false path still apply
set_input_delay -clock scan_clk 0 [get_ports *_rst_n]
}
set gate_lines {
# scan_en holds every icg's SE at 1, which makes opensta drop the rising clock arc to GCLK and leave
# the registers behind the gate untimed; SE is held at 0 here instead, which keeps the same clock arc
# and adds only the gates' enable checks (the occ pulse gates have SE tied low)
set_case_analysis 0 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG* && name !~ u_occ_*"] -filter "name == SE"]
}
set opensta_lines [dict create func $held_port_lines capture $held_port_lines$reset_lines \
    shift $held_port_lines$reset_lines$gate_lines]
append text "\n# opensta endpoints\n[string trimleft [dict get $opensta_lines $mode] \n]"

set output [open $out_dir/${design_name}_$mode.sdc w]
puts -nonewline $output $text
close $output
puts "wrote $out_dir/${design_name}_$mode.sdc with [dict size $references] reference pins"
