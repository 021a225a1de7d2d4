# u_txfifo_hi turned by 90 degrees and moved into the west half, south of the center line
foreach candidate [$placed_block getInsts] {
    if {[string match *u_txfifo_hi.u_ram [$candidate getName]]} {
        set inst $candidate
    }
}
$inst setPlacementStatus PLACED
$inst setOrient R90
$inst setLocation [expr {20 * $dbu_per_micron}] [expr {60 * $dbu_per_micron}]
