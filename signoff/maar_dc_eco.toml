# ============================================================================
# maar_dc_eco.toml : release 1.3 ECO sign-off of the top level
# ============================================================================

include = "signoff/maar_dc.limits.toml"
design  = "designs/maar_dc_eco.json"

[files]
synth = "build/eco/maar_dc/synth/maar_dc.v"
def   = "build/eco/maar_dc/6_final.def"
gds   = "build/eco/maar_dc/6_final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/maar_dc/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/maar_dc/shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/maar_dc/mbist.sdc"]

# ============================================================================
# Port budgets beyond the specification's
# ============================================================================

[[timing.port]]
name     = ["mbist_start", "scan_in*"]
modes    = ["func", "mbist"]
input_ns = [0.0, 1.9]

[[timing.port]]
name      = ["mbist_done", "mbist_fail", "scan_out*"]
modes     = ["func", "mbist"]
output_ns = [0.0, 1.9]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[macro]]
name = "dc_aperture"
lef  = "build/eco/dc_aperture/views/dc_aperture.lef"
gds  = "build/eco/dc_aperture/views/dc_aperture.gds"

[macro.lib]
slow    = "build/eco/dc_aperture/views/dc_aperture_slow.lib"
typical = "build/eco/dc_aperture/views/dc_aperture_typ.lib"
fast    = "build/eco/dc_aperture/views/dc_aperture_fast.lib"

# ============================================================================
# Clock domain crossings
# ============================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_controller.u_node.req", "u_ring_controller.u_node.ack",
          "u_ring_controller.u_node.core_ready"]
reason = "four-phase request and acknowledge of the top ring node and the core's ready flag, each through dc_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_controller.u_node.frame*", "u_ring_controller.u_node.core_rdata*",
          "u_ring_controller.u_node.core_known"]
reason = "address, data and read data are held from the request until its acknowledge returns"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func", "mbist"]
reason = "outside pins, asserted at once and released through dc_reset_sync in their own domains"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "test_mode routes rst_n around both synchronizers to every flop; ring_rst_n is unused there"

[[crossing]]
scheme = "static"
from   = ["scan_in"]
to     = ["u_ap*.scan_in"]
modes  = ["func", "mbist"]
reason = "scan input into a partition chain that starts on a ring_clk flop; it moves only with scan_en high in shift mode, where ring_clk is clk, and is held by scan_en = 0 here"

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops become scan flops after the floorplan and are stitched after global placement"

# ============================================================================
# Power
# ============================================================================

# Each net is fed at the centres of its five taps on TopMetal2. The taps
# move with the die's size, and make tap_sources compares these points with
# the routed layout.
[power]
mode     = "func"
workload = "test=workload"

# The workload run goes on after its locked traffic with register, reset and
# MBIST phases, in which the SRAMs rest part of the time. Power is taken over
# the locked window that the bench prints, where every SRAM reads and writes
# in each cycle.
from_ns  = "locked_from_ns"
to_ns    = "locked_to_ns"

sources.VDD = [["TopMetal2", 236.210, 1764.720], ["TopMetal2", 768.625, 1764.720], ["TopMetal2", 1301.040, 1764.720], ["TopMetal2", 1833.455, 1764.720], ["TopMetal2", 2365.870, 1764.720]]
sources.VSS = [["TopMetal2", 296.210, 1764.720], ["TopMetal2", 828.625, 1764.720], ["TopMetal2", 1361.040, 1764.720], ["TopMetal2", 1893.455, 1764.720], ["TopMetal2", 2425.870, 1764.720]]

# ============================================================================
# Release 1.3 ECO
# ============================================================================

# The ECO starts from release 1.2's final database. Placement, pins and
# outline stay, and only the registers of the status bit change their logic.
# The ECO's new cells all start with eco_ or keep the new netlist's flop
# name, and the cells under except are the old read-data cone of STATUS bit
# 5 that the ECO removed as dead, a hold cell on it included. The new flop
# is spliced into a scan chain ahead of u_slicer.slot_soft[15], whose scan
# input therefore changes.
[frozen]
start  = "build/maar_dc/6_final.def"
keep   = ["pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
except = ["_33070_", "_33072_", "_33075_", "_33076_", "hold7349",
          "u_ring_controller.u_regs.third_lane_flag*",
          "u_ring_controller.u_node.core_rdata[5]", "u_slicer.slot_soft[15]"]
reason = "functional ECO of release 1.3: the sticky third_lane flag and the read data of STATUS bit 5, with the dead gates of the old read cone removed and the new flop in scan chain order before u_slicer.slot_soft[15]"

# The cones of the two changed registers hold about 40 gates at synthesis,
# and the ECO buffers each new load more than 50 um from its driver. Repair
# may add a few buffers. Up to 150 cells and 200 rerouted nets are allowed
# for that, and removals stay within the old cone.
[[goal]]
figure = "cells_added"
max    = 150

[[goal]]
figure = "cells_removed"
max    = 20

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 200
