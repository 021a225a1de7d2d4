# the revision bits that the eco changes left on the ties that drove them before, as if the revision
# edit had been dropped
lassign $eco_revision old_revision new_revision
for {set bit 0} {$bit < 4} {incr bit} {
    if {((($old_revision ^ $new_revision) >> $bit) & 1) == 0} {
        continue
    }
    set path "u_csr.gen_revision\\\[$bit\\\].u_revision_bit"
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
}
