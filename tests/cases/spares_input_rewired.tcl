# an input of cluster 12 moved to the low tie of cluster 13
set gate [$block findInst "gen_spare\\\[12\\\].u_spare.u_nand_0"]
set tie [$block findInst "gen_spare\\\[13\\\].u_spare.u_tie_low"]
set pin [$gate findITerm A]
set old_net [$pin getNet]
set new_net [[$tie findITerm L] getNet]
foreach object [list $gate $old_net $new_net] {
    $object setDoNotTouch 0
}
$pin disconnect
$pin connect $new_net
foreach object [list $gate $old_net $new_net] {
    $object setDoNotTouch 1
}
