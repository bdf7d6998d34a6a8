# metal revision 0 to 1: the read multiplexer's bit 0 moves from the revision tie to its partner
move_loads u_csr.g_metal_revision[0].u_bit.g_low.u_cell/L_LO spare_revision_0_tiehi/L_HI
