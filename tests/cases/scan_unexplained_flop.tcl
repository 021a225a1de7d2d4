# a spare flop on the core clock, neither scanned nor given a reason by the flow
set sample [$block findInst "s_axi_rdata\\\[0\\\]_reg"]
set spare [odb::dbInst_create $block [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_R] spare_flop_reg]
[$spare findITerm CLK] connect [[$sample findITerm CLK] getNet]
