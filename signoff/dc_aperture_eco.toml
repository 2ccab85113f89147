# ============================================================================
# dc_aperture_eco.toml : release 1.3 ECO sign-off of the aperture partition
# ============================================================================

include = "signoff/dc_aperture.limits.toml"
design  = "designs/dc_aperture_eco.json"

[files]
synth = "build/eco/dc_aperture/synth/dc_aperture.v"
def   = "build/eco/dc_aperture/6_final.def"
gds   = "build/eco/dc_aperture/6_final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/dc_aperture/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dc_aperture/shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/dc_aperture/mbist.sdc"]

# ============================================================================
# Port budgets
# ============================================================================

# The split of each boundary path with the top is derived in the partition's
# constraints

[[timing.port]]
name     = "adc_*"
modes    = ["func", "mbist"]
input_ns = [0.0, 3.8]

[[timing.port]]
name     = ["nco_*", "dec_*", "ref_index*", "mbist_en", "mbist_addr*",
            "mbist_wdata*", "mbist_we", "mbist_re", "mbist_cmp", "scan_in*"]
modes    = ["func", "mbist"]
input_ns = [0.0, 5.0]

# The aperture strap is tied to a constant at the top, so only the tie
# cell's delay lies ahead of the pin
[[timing.port]]
name     = "ap_index*"
modes    = ["func", "mbist"]
input_ns = [0.0, 0.5]

[[timing.port]]
name      = ["wsmp_*", "ap_usable", "ap_joined", "mbist_fail", "scan_out*"]
modes     = ["func", "mbist"]
output_ns = [0.0, 5.0]

[[timing.port]]
name     = "rst_n"
modes    = ["func", "mbist"]
input_ns = [0.0, 3.0]

[[timing.port]]
name     = ["ring_in_*", "ring_rst_n"]
modes    = ["func", "mbist"]
input_ns = [0.0, 25.0]

[[timing.port]]
name      = "ring_out_*"
modes     = ["func", "mbist"]
output_ns = [0.0, 25.0]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 20

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

# ============================================================================
# Clock domain crossings
# ============================================================================

[[crossing]]
scheme = "static"
from   = ["ap_index"]
reason = "aperture strap, tied to a constant at the top, so it never changes while the ring node reads it"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.req", "u_ring_node.ack",
          "u_ring_node.core_ready"]
reason = "four-phase request and acknowledge of the ring node and the core's ready flag, each through dc_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.frame*", "u_ring_node.core_rdata*", "u_ring_node.core_known"]
reason = "address, data and read data are held from the request until its acknowledge returns"

# ============================================================================
# Registers that synthesis restructures
# ============================================================================

# Synthesis merges the window's equal skip flags and recodes the estimator's
# pair and noise pipeline, so the register-by-register comparison finds no
# partner for them. The equivalence run of the final netlist (make
# equiv-dc_aperture) proves the whole partition equal to its RTL.
[[retimed]]
registers = ["u_estimator.*",
             "u_window.lane_skip*", "u_window.window_skip*"]
reason    = "merged or recoded by synthesis; the final netlist is proved equal to the RTL by make equiv-dc_aperture"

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

[power]
mode     = "func"
workload = "test=workload"

# The workload run goes on after its locked traffic with register, reset and
# MBIST phases, in which the SRAMs rest part of the time. Power is taken over
# the locked window that the bench prints, where every SRAM reads and writes
# in each cycle.
from_ns  = "locked_from_ns"
to_ns    = "locked_to_ns"

# ============================================================================
# Structure
# ============================================================================

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "kept in the partition's scan interface; the top selects the test clock and reset bypass, so nothing inside reads it"

# ============================================================================
# Release 1.3 ECO
# ============================================================================

# The ECO starts from release 1.2's final database. Placement, pins and
# outline stay, and only the registers of the status bits change their
# logic. The ECO's new cells all start with eco_ or keep the new netlist's
# flop name, and the cells under except are the old read-data cone of STATUS
# bits 5 and 6 that the ECO removed as dead, a hold cell on it included. The
# new flop sits on the leaf of a copied clock buffer, and it is spliced into
# a scan chain ahead of u_tracker.q[0][0], whose scan input therefore
# changes.
[frozen]
start  = "build/dc_aperture/6_final.def"
keep   = ["pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
except = ["_41728_", "_41729_", "_41730_", "_41731_", "_41732_", "_41733_", "_41734_", "_41735_",
          "hold6248", "eco_234", "u_regs.status_held_out*",
          "u_ring_node.core_rdata[5]", "u_ring_node.core_rdata[6]", "u_tracker.q[0][0]"]
reason = "functional ECO of release 1.3: the sticky held_out flag and the read data of STATUS bits 5 and 6, with the dead gates of the old read cone removed and the new flop on a copied leaf clock buffer and in scan chain order before u_tracker.q[0][0]"

# The cones of the three changed registers hold about 70 gates at synthesis,
# and the ECO buffers each new load more than 50 um from its driver, about
# one net in two. Repair may add a few buffers. Up to 200 cells and 300
# rerouted nets are allowed for that, and removals stay within the old cones.
[[goal]]
figure = "cells_added"
max    = 200

[[goal]]
figure = "cells_removed"
max    = 20

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 300
