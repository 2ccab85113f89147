# ============================================================================
# dc_aperture.registers : partition registers whose next state the ECO changes
# ============================================================================

# Read data of the ring node: STATUS bits 5 and 6
u_ring_node.core_rdata[5]
u_ring_node.core_rdata[6]

# New sticky flag
u_regs.status_held_out
