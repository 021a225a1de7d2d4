# a spare nand of cluster 7 on the kit's smaller nand
set inst [$block findInst "gen_spare\\\[7\\\].u_spare.u_nand_1"]
$inst setDoNotTouch 0
$inst swapMaster [[ord::get_db] findMaster NAND2xp5_ASAP7_75t_R]
$inst setDoNotTouch 1
