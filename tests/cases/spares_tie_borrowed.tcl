# a working gate's input taken from the low tie of cluster 30, as a tie repair could do
set tie_net [[[$block findInst "gen_spare\\\[30\\\].u_spare.u_tie_low"] findITerm L] getNet]
foreach inst [$block getInsts] {
    if {[string match NAND2* [[$inst getMaster] getName]] && ![$inst isDoNotTouch] && [[$inst findITerm B] getNet] ne "NULL"} {
        set load [$inst findITerm B]
        break
    }
}
$tie_net setDoNotTouch 0
$load disconnect
$load connect $tie_net
$tie_net setDoNotTouch 1
