# the low tie of revision bit 1 one site away from its twin
set tie [$block findInst "u_csr.gen_revision\\\[1\\\].u_revision_bit.u_tie_low"]
set high [$block findInst "u_csr.gen_revision\\\[1\\\].u_revision_bit.u_tie_high"]
lassign [$tie getLocation] x y
set away [expr {[[$high getBBox] xMax] == [[$tie getBBox] xMin] ? 1 : -1}]
set status [$tie getPlacementStatus]
$tie setPlacementStatus PLACED
$tie setLocation [expr {$x + $away * round(0.054 * $dbu_per_micron)}] $y
$tie setPlacementStatus $status
