# a spare inverter driving the input of a working buffer
set spare [$block findInst "gen_spare\\\[20\\\].u_spare.u_inv_0"]
foreach inst [$block getInsts] {
    if {[string match BUF* [[$inst getMaster] getName]] && ![$inst isDoNotTouch] && [[$inst findITerm A] getNet] ne "NULL"} {
        set load [$inst findITerm A]
        break
    }
}
set net [odb::dbNet_create $block spare_output_case]
$spare setDoNotTouch 0
[$spare findITerm Y] connect $net
$spare setDoNotTouch 1
$load disconnect
$load connect $net
