# ============================================================================
# setup.tcl : maar_dc layout settings
# ============================================================================

# ============================================================================
# Libraries
# ============================================================================

set dont_use_cells {
  sg13g2_dlh*
  sg13g2_dll*
  sg13g2_lgcp_1
}

# Partition views
set aperture_master  dc_aperture
set aperture_lef     [expr {[info exists env(APERTURE_LEF)] ? $env(APERTURE_LEF) : "build/dc_aperture/views/dc_aperture.lef"}]
set aperture_lib     [expr {[info exists env(APERTURE_LIB)] ? $env(APERTURE_LIB) : "build/dc_aperture/views/dc_aperture_slow.lib"}]
set aperture_fast    [expr {[info exists env(APERTURE_FAST_LIB)] ? $env(APERTURE_FAST_LIB) : "build/dc_aperture/views/dc_aperture_fast.lib"}]

# The partition's abstract and timing view join the libraries before the
# design is read, in every step.
proc load_level {step} {
  read_libraries
  read_lef $::aperture_lef
  if {[file exists $::aperture_lib]} {
    read_liberty $::aperture_lib
  }
  if {$step eq "netlist"} {
    read_verilog $::env(NETLIST)
    link_design $::level
  } else {
    read_db $::build_dir/$step.odb
  }
  read_constraints
}

# Slow and fast corners together, for hold repair after the tree
proc load_level_corners {step} {
  define_corners slow fast
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
  read_lef $::env(SRAM_LEF)
  read_lef $::aperture_lef
  read_liberty -corner slow $::env(SLOW_LIB)
  read_liberty -corner slow $::env(SRAM_SLOW_LIB)
  read_liberty -corner slow $::aperture_lib
  read_liberty -corner fast $::env(FAST_LIB)
  read_liberty -corner fast $::env(SRAM_FAST_LIB)
  read_liberty -corner fast $::aperture_fast
  read_db $::build_dir/$step.odb
  read_constraints
}

# ============================================================================
# Floorplan
# ============================================================================

# The strip's area at 68% after the tree, repairs, port buffers and diodes
# sets the die where it asks for more than the partitions' row. They took
# 13% before the normalized slicer and 16% with it, whose stages are longer
# and take more upsizing (70.0% final on a strip sized with 13%). The slot
# slicer, and the tie net's dead buffers taken out, bring them to 14%
# (66.9% final on a strip sized with 16%). The spare groups add 1.4% to
# the placed cells (36 groups, 22 with a flop, 4,616 um2 on the strip).
# Release 1.4's level normalization took them to 12.3%: its first layout,
# on a strip sized with 14%, placed 325,518 um2 at the end, 66.9% of a
# 2687.04 x 181.08 um strip, against 285,777 um2 synthesized with the scan
# swap and 1.4% of spares.
set site_name          CoreSite
set tree_and_repair    0.135
set spare_share        0.014
set strip_utilization  0.68
set die_aspect         1.5
set die_area_limit     4.8e6
# Sign-off's die-area goal caps the die: past it the strip runs fuller than
# its target rather than the die growing
set die_area_cap       4.904e6
set partition_count    4
set channel_sites      21
set margin_sites       40
set band_rows          3
# The ADC registers of the eastern partitions sit late on the tree, and a
# plain buffer left their flat hold at +0.005 ns (run FL7)
set port_buffer_master sg13g2_dlygate4sd1_1

# ============================================================================
# Pins
# ============================================================================

set pin_layer_side     Metal3
set pin_layer_north    Metal4
set clock_pin_offset   8.4
set ring_pin_span      {0.15 0.30}
set framer_pin_span    {10.0 160.0}
set pin_corner_keepout 10.0

# ============================================================================
# Power grid
# ============================================================================

set rail_width         0.44
set margin_strap_width 7.0
set margin_strap_gap   1.64
set margin_strap_start 4.0
set band_strap_width   2.0
set band_strap_start   1.6
set band_strap_gap     2.2
set bus_width          16.0
set bus_pitch          40.0
set bus_pairs          2
set bus_clearance      12.0
set bus_edge_gap       2.0
set joint_overlap      12.0
set tap_count          5
set tap_length         30.0
set tap_gap            4.0
set gap_strap_width    6.0

# TopMetal2 lines beside a bus need the kit's wide spacing (rule TM2.bR:
# 5.0 um beside a line wider than 5.0 um over a run of more than 50 um),
# which the router does not apply. The buses are drawn 4 um apart and set
# that far apart on the routed layout (bus_spacing.tcl).
set bus_wide_spacing   5.0

# Mesh over the strip, each pitch for a VDD and VSS pair; the Metal5 offset
# counts from the strip's south edge. At pitches of 5.04 and 15.12 um its
# vias and stripes took enough of Metal2 to Metal5 to double the overflow,
# and at 15.12 um on Metal4 the drop in the slicer's cluster reached 0.9%.
array set mesh_width   {Metal4 0.6    Metal5 1.6}
array set mesh_pitch   {Metal4 10.08  Metal5 60.48}
array set mesh_offset  {Metal4 2.0    Metal5 3.72}

# Drop estimate: the slow corner's supply in V, and the power of each
# partition in W until its own power run exists
set supply_volts       1.08
set aperture_power     0.072

# ============================================================================
# Scan
# ============================================================================

set scan_chain_count   16
set partition_chains   4
set scan_masters       {sg13g2_sdfrbp_1 sg13g2_sdfrbp_2}
set sync_first_stage   {*stage1*}

# ============================================================================
# Placement
# ============================================================================

set signal_layers      Metal2-TopMetal2
set clock_layers       Metal3-TopMetal2
set placement_density  0.72
set placement_seed     1
# The test group's box is sized from the cells of synthesis, which
# timing-driven placement then enlarges by about 12%
set group_density      0.65

# Module groups of the strip: name, centre as a share of the die width, and
# the instance names whose cells the group holds. Only the test logic is
# held at the west. Boxes for the ring, loop and framer groups left the
# framer's gated clock branches 0.9 ns late, since the tree's buffers join no
# group, and timing-driven placement already puts those groups in order.
set module_groups {
  test_access  0.06  {u_test_access u_mbist_controller u_core_reset_sync}
}

# ============================================================================
# Spare cells
# ============================================================================

# Groups are laid out for 90 um, so that a cell of each combinational kind
# stays within 100 um of every cell in the strip after legalization, and
# scan flops, in fewer groups, for 150 um against 160. A group moves up to
# 5 um from its tile's centre to where global placement left the fewest
# cells.
set spare_reach        90.0
set spare_flop_reach   150.0
set spare_shift        5.0
set spare_tie_fanout   8
set spare_flop         sg13g2_sdfrbp_1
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

set clock_cluster_size 8
set clock_max_skew     0.3
set hold_margin        0.05

# ============================================================================
# Routing
# ============================================================================

set fill_cells         {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Share of each layer's tracks that global routing keeps in reserve. Metal2
# and Metal3 carry most pin access, so they keep more.
array set route_adjustment {Metal2 0.65 Metal3 0.40 Metal4 0.15 Metal5 0.15}
