# metal revision 1: STATUS bit 6, a latched loss of sync, from the spares of cluster c5r3

# flag register on an ungated core_clk leaf and a core reset node
clock spare_c5r3_sdfrbp_1_0/CLK clkbuf_leaf_203__00739_/X
clear spare_c5r3_sdfrbp_1_0/RESET_B reset_core_1_244/X core
move spare_c5r3_sdfrbp_1_0/D spare_c5r3_a21o_1_0/X

# clear on a STATUS read completed without error
tap spare_c5r3_nand2_1_0/A _23406_/Y
tap spare_c5r3_nand2_1_0/B _23407_/Y
move spare_c5r3_inv_1_0/A spare_c5r3_nand2_1_0/Y
move spare_c5r3_nand2_1_1/A spare_c5r3_inv_1_0/Y
tap spare_c5r3_nand2_1_1/B u_csr.at_status$_DFFE_PP0P_/Q

# set on a counted loss of sync, else hold unless cleared
move spare_c5r3_a21o_1_0/A1 spare_c5r3_sdfrbp_1_0/Q
move spare_c5r3_a21o_1_0/A2 spare_c5r3_nand2_1_1/Y
tap spare_c5r3_a21o_1_0/B1 u_csr.counter_event[23]$_DFF_PP0_/Q

# read data bit 6
tap spare_c5r3_inv_1_1/A u_csr.at_status$_DFFE_PP0P_/Q
tap spare_c5r3_inv_1_2/A _36742_/X
move spare_c5r3_o21ai_1_1/A1 spare_c5r3_inv_1_1/Y
move spare_c5r3_o21ai_1_1/A2 spare_c5r3_sdfrbp_1_0/Q_N
move spare_c5r3_o21ai_1_1/B1 spare_c5r3_inv_1_2/Y
drive _36743_/B1 spare_c5r3_o21ai_1_1/Y

# metal revision 1
move_loads u_csr.g_metal_revision[0].u_bit.g_low.u_cell/L_LO spare_revision_0_tiehi/L_HI
