# ============================================================================
# setup.tcl : dc_aperture layout settings
# ============================================================================

# ============================================================================
# Libraries
# ============================================================================

set dont_use_cells {
  sg13g2_dlh*
  sg13g2_dll*
  sg13g2_lgcp_1
}

# ============================================================================
# Floorplan
# ============================================================================

set site_name         CoreSite
set utilization       0.63
set tree_and_repair   0.15

# The top's cells, from its synthesis, set the strip above the partitions.
# The strip's height is set by the partitions' buses that cross it rather
# than by its own cells, and at 68% the strip overflowed global routing, so
# its utilization is taken much lower. The top's strip_utilization matches.
set top_utilization   0.36
set die_aspect        1.5
set channel_width     10.0
set die_margin        10.0
set partition_count   4

set sram_master       RM_IHPSG13_2P_512x16_c2_bm_bist
set sram_halo         20.0
set sram_band         16.0
set adc_band          20.0

# ============================================================================
# Pins
# ============================================================================

set pin_layer_north   Metal4
set pin_layer_south   Metal4
set pin_layer_side    Metal3
set south_ports       {adc_valid adc_data adc_ovr}
set lane_count        4
set lane_width        10

# ============================================================================
# Routing
# ============================================================================

set signal_layers     Metal1-Metal5
set clock_layers      Metal3-Metal5

# ============================================================================
# Power grid
# ============================================================================

set rail_width        0.44
set strap_layer       TopMetal1
set strap_width       10.0
set strap_pitch       40.0
set mesh_layer        Metal5
set mesh_width        2.0
set mesh_pitch        120.0
set sram_mesh_width   3.0
set sram_mesh_pitch   15.0
set supply_pin_length 5.0

# ============================================================================
# Scan
# ============================================================================

set scan_chain_count  4
set scan_masters      {sg13g2_sdfrbp_1 sg13g2_sdfrbp_2}
set sync_first_stage  {*stage1*}

# ============================================================================
# Placement
# ============================================================================

set placement_density 0.70
set placement_seed    1

# ============================================================================
# Clock tree
# ============================================================================

# The cell library limits fanout to 8, and that binds the clock tree too.
# Hold into the SRAMs needs a margin of 0.1 ns.
set clock_cluster_size 8
set clock_max_skew     0.2
set hold_margin        0.1
