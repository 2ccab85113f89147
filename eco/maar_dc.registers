# ============================================================================
# maar_dc.registers : top registers whose next state the ECO changes
# ============================================================================

# Read data of the top ring node: STATUS bit 5
u_ring_controller.u_node.core_rdata[5]

# New sticky flag
u_ring_controller.u_regs.third_lane_flag
