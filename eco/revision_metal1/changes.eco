# REVISION METAL from 0 to 1
tie u_regs.g_revision\[0\].g_tie.u_tie

# inverter pair on _009102_ (nand2 _092007_ to o21ai _092008_ pin B1), a short net with slack to spare
gate pair_first sg13g2_inv_1 A=net:_009102_ Y=new:revision_metal1_pair
gate pair_second sg13g2_inv_1 A=pin:pair_first/Y Y=new:revision_metal1_pair_out
move _092008_/B1 net:revision_metal1_pair_out
