# REVISION METAL from 0 to 1
tie u_regs.g_revision\[0\].g_tie.u_tie

# inverter pair between the error unit's product register and its power copy, a short register-to-register
# net with slack to spare; both ends carry register names, which do not move with the synthesized numbering
gate pair_first sg13g2_inv_1 A=net:u_front.u_error.product\[2\] Y=new:revision_metal1_pair
gate pair_second sg13g2_inv_1 A=pin:pair_first/Y Y=new:revision_metal1_pair_out
move u_front.u_error.power_re\[2\]$_DFFE_PN0P_/D net:revision_metal1_pair_out
