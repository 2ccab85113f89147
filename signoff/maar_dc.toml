# ============================================================================
# maar_dc.toml : sign-off configuration of the top level
# ============================================================================

include = "signoff/maar_dc.limits.toml"
design  = "designs/maar_dc.json"

[files]
synth = "build/maar_dc/synth/maar_dc.v"
def   = "build/maar_dc/6_final.def"
gds   = "build/maar_dc/6_final.gds"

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
lef  = "build/dc_aperture/views/dc_aperture.lef"
gds  = "build/dc_aperture/views/dc_aperture.gds"

[macro.lib]
slow    = "build/dc_aperture/views/dc_aperture_slow.lib"
typical = "build/dc_aperture/views/dc_aperture_typ.lib"
fast    = "build/dc_aperture/views/dc_aperture_fast.lib"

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

sources.VDD = [["TopMetal2", 241.105, 1797.360], ["TopMetal2", 783.310, 1797.360], ["TopMetal2", 1325.520, 1797.360], ["TopMetal2", 1867.730, 1797.360], ["TopMetal2", 2409.935, 1797.360]]
sources.VSS = [["TopMetal2", 301.105, 1797.360], ["TopMetal2", 843.310, 1797.360], ["TopMetal2", 1385.520, 1797.360], ["TopMetal2", 1927.730, 1797.360], ["TopMetal2", 2469.935, 1797.360]]
