# ============================================================================
# dc_aperture_eco.toml : release 1.5 ECO sign-off of the aperture partition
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
# eco-equiv) proves the whole partition equal to the patched RTL.
[[retimed]]
registers = ["u_estimator.*",
             "u_window.lane_skip*", "u_window.window_skip*"]
reason    = "merged or recoded by synthesis; the final netlist is proved equal to the patched RTL by make eco-equiv"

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
# Release 1.5 ECO
# ============================================================================

# The ECO starts from release 1.4's final layout as make rebuilds it, and
# binds each patch gate to a spare cell already placed. No cell is added,
# removed, moved or resized, fill included, so every base layer stays and
# only the metal above the cells changes.
#
# The registers under except change their logic with the patch: the weight
# register, loaded with the cut from a reference that had not joined and
# kept at WINIT while the lost-signal run stands at two, the join flag, set
# by the cut, and the weight port register behind them. A patch that takes
# a spare flop lists it here as well, since its clock pin joins a leaf of
# the tree.
[frozen]
start  = "build/dc_aperture/6_final.def"
keep   = ["pins", "pin_order", "outline", "placement", "base_layers", "logic", "clock_tree"]
except = ["u_estimator.weight_held*", "u_estimator.joined"]
reason = "metal-only ECO of release 1.5 on release 1.4's spares: the weight register's clock gate and the join flag hold while the aperture is usable and its lost-signal run register holds two"

# Every patch gate is a spare already placed
[[goal]]
figure = "cells_added"
max    = 0

# Fill and the unused spares stay, and no dead gate is swept
[[goal]]
figure = "cells_removed"
max    = 0

# A new size would change the base layers
[[goal]]
figure = "cells_resized"
max    = 0

# Spares are bound where they stand
[[goal]]
figure = "cells_moved"
max    = 0

# The patch takes four spare gates. They read six start nets, drive two
# moved ends and two nets of their own, and free the tie nets of their
# inputs, 13 nets in all, and the router may move as many neighbours again
# to fit them, so up to 30 nets may be rerouted.
[[goal]]
figure = "nets_rerouted"
max    = 30

