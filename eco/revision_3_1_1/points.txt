# metal revision 0 to 1: bit 0 takes its tie-high cell
strap u_ahb_regs/g_revision[0].u_strap
