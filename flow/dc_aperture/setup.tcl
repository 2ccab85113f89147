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

# The spare groups (spec 7.4) count in utilization: 53 groups of 6,461 um2
# took 1.4% of the placed cells, which put release 1.4's first partitions
# at 63.9% to 64.3% of an outline sized without them. Output buffers sized
# for the release 1.4 top's loads (87 buf_8 and 29 buf_16) took the final
# partition from the 63.1% of this estimate to 64.0% with 10% for tree and
# repair (run O7), so these take 11.5%.
set site_name         CoreSite
set utilization       0.63
set tree_and_repair   0.115
set spare_share       0.014

# The top's cells, from its synthesis, set the strip above the partitions.
# Scan swap, tree, port buffers and repair take the top from 244,432 um2
# synthesized to about 308,000 um2 routed on the 68% strip. The strip is
# sized for 68.5% at the end, because after the clock tree it still stands
# 1.3 points lower, and both must lie within a point of 68%. Channels, side
# margins and the port-buffer band below the partitions are the top's (21
# and 40 sites, three rows), so that the die of this estimate is the top's.
set top_utilization   0.685
set top_growth        0.26
set die_aspect        1.5
set channel_width     10.08
set die_margin        19.20
set band_height       11.34
set partition_count   4

# Sign-off's die-area goals of the partition and of the top. The outline is
# sought within both, so that a little more area from either synthesis
# fills the outline further rather than taking it past a goal.
set area_goal         1067000.0
set top_area_goal     4904000.0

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
set clock_pin_clearance 2.0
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
set tie_width         3.0
set tie_clearance     5.0
set sram_mesh_width   3.0
set sram_mesh_pitch   15.0
set supply_pin_length 5.0
set north_band_rows   4
set north_tie_width   1.0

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
# Spare cells
# ============================================================================

# Groups are laid out for 90 um, so that a cell of each combinational kind
# stays within 100 um of every placed cell after legalization, and scan
# flops, in fewer groups, for 150 um against 160. A group moves up to 5 um
# from its tile's centre to where global placement left the fewest cells.
set spare_reach       90.0
set spare_flop_reach  150.0
set spare_shift       5.0
set spare_tie_fanout  8
set spare_flop        sg13g2_sdfrbp_1
set spare_kinds {
  inv  sg13g2_inv_2
  buf  sg13g2_buf_2
  nand sg13g2_nand2_1
  nor  sg13g2_nor2_1
  aoi  sg13g2_a21oi_1
  oai  sg13g2_o21ai_1
  mux  sg13g2_mux2_1
}

# ============================================================================
# Clock tree
# ============================================================================

# The cell library limits fanout to 8, and that binds the clock tree too.
# Hold into the SRAMs needs a margin of 0.1 ns.
set clock_cluster_size 8
set clock_max_skew     0.2
set hold_margin        0.1
