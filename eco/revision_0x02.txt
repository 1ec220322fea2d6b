# Revision 0x01 to 0x02: bit 0 moves from its tie-high cell to the tie-low twin, and bit 1 from its
# tie-low cell to the tie-high twin. The trial of the metal-only ECO stage; not part of a release.
disconnect u_apb_regs.g_revision\[0\].u_tie/_1_ H
connect revision_twin_0 L revision_0
disconnect u_apb_regs.g_revision\[1\].u_tie/_1_ L
connect revision_twin_1 H revision_1
