# the low tie of revision bit 1 one site away from its driver
set tie [$block findInst "u_csr.gen_revision\\\[1\\\].u_revision_bit.u_tie_low"]
lassign [$tie getLocation] x y
set status [$tie getPlacementStatus]
$tie setPlacementStatus PLACED
$tie setLocation [expr {$x + round(0.054 * $dbu_per_micron)}] $y
$tie setPlacementStatus $status
