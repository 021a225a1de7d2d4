source $::env(FLOW_DIR)/lib/platform.tcl
source $::env(BLOCK_DIR)/setup.tcl

foreach lef [lef_files $synth_vts $macro_masters] {
    read_lef $lef
}
read_def $::env(SHAPES_DEF)
set block [ord::get_db_block]
set output [open $::env(SHAPES_OUT).tmp w]

# cells, then every wire, via and pin shape as layer, box and net; vias are taken apart into their
# boxes, so that each layer's list is what its mask gets
foreach inst [$block getInsts] {
    puts $output [format "cell %s %s %d %d %s %s" [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
        [$inst getOrient] [$inst getPlacementStatus]]
}

proc put_via {output via x y net} {
    foreach box [$via getBoxes] {
        puts $output [format "%s %d %d %d %d %s" [[$box getTechLayer] getName] [expr {[$box xMin] + $x}] \
            [expr {[$box yMin] + $y}] [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}] $net]
    }
}

foreach net [$block getNets] {
    set name [$net getName]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set paths [odb::dbWirePathItr]
        $paths begin $wire
        set path [odb::dbWirePath]
        set path_shape [odb::dbWirePathShape]
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    set point [$path_shape cget -point]
                    put_via $output $via [$point getX] [$point getY] $name
                } else {
                    puts $output [format "%s %d %d %d %d %s" [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] \
                        [$shape xMax] [$shape yMax] $name]
                }
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                lassign [$box getViaXY] x y
                put_via $output $via $x $y $name
            } else {
                puts $output [format "%s %d %d %d %d %s" [[$box getTechLayer] getName] [$box xMin] [$box yMin] \
                    [$box xMax] [$box yMax] $name]
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            puts $output [format "%s %d %d %d %d %s" [[$box getTechLayer] getName] [$box xMin] [$box yMin] \
                [$box xMax] [$box yMax] [[$bterm getNet] getName]]
        }
    }
}
close $output
file rename -force $::env(SHAPES_OUT).tmp $::env(SHAPES_OUT)
