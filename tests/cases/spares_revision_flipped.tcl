# the driver of revision bit 0 moved to the other tie's net, as a metal revision would, with the
# wiring left as it was
set path "u_csr.gen_revision\\\[0\\\].u_revision_bit"
set driver [$block findInst $path.u_driver]
set input [$driver findITerm A]
set high [[$block findInst $path.u_tie_high] findITerm H]
set low [[$block findInst $path.u_tie_low] findITerm L]
set to [expr {[$input getNet] eq [$high getNet] ? [$low getNet] : [$high getNet]}]
foreach object [list $driver [$input getNet] $to] {
    $object setDoNotTouch 0
}
$input disconnect
$input connect $to
$driver setDoNotTouch 1
