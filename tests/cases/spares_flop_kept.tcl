# a spare flop kept from the tree builder's reach
[$block findInst "gen_spare\\\[0\\\].u_spare.u_flop"] setDoNotTouch 1
