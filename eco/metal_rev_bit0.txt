# Revision bit 0 reads the high tie. The low tie keeps a net of its own, as synthesis leaves an unused tie.
u_regs.u_metal_rev.g_bit[0].g_low.u_low L u_regs.u_metal_rev.g_bit[0].g_low.unused
u_regs.u_metal_rev.g_bit[0].g_low.u_high H u_regs.metal_revision[0]
