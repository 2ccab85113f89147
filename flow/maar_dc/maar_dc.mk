# ============================================================================
# maar_dc.mk : floorplan to GDS and picture of the top
# ============================================================================

TP_FLOW      := flow/lib/setup.tcl flow/lib/scan.tcl flow/maar_dc/setup.tcl
TP_SDC_FILES := $(sort $(wildcard constraints/maar_dc/*.sdc))
APERTURE_LEF ?= $(AP)/views/dc_aperture.lef
APERTURE_LIB ?= $(AP)/views/dc_aperture_slow.lib
APERTURE_FAST_LIB ?= $(AP)/views/dc_aperture_fast.lib
APERTURE_GDS ?= $(AP)/views/dc_aperture.gds
APERTURE_PADS ?= $(AP)/views/dc_aperture.edge_pads

# Steps from the tree on load both corners
TP_LATE := $(TP_FLOW) flow/lib/corners.tcl

TP_ENV = LEVEL=maar_dc BUILD_DIR=$(TP) SDC=$(TOP_SDC) \
         APERTURE_LEF=$(APERTURE_LEF) APERTURE_LIB=$(APERTURE_LIB) APERTURE_FAST_LIB=$(APERTURE_FAST_LIB)

.PHONY: floorplan-maar_dc grid-maar_dc place-maar_dc ir-maar_dc cts-maar_dc grt-maar_dc route-maar_dc
.PHONY: eco-maar_dc gds-maar_dc
floorplan-maar_dc: $(TP)/2_1_floorplan.odb
grid-maar_dc:      $(TP)/2_2_grid.odb
place-maar_dc:     $(TP)/3_place.odb
ir-maar_dc:        $(TP)/3_place.ir.log
cts-maar_dc:       $(TP)/4_cts.odb
grt-maar_dc:       $(TP)/5_1_grt.odb
route-maar_dc:     $(TP)/5_2_route.odb
eco-maar_dc:       $(TP)/6_final.odb
gds-maar_dc:       $(TP)/6_final.gds

# ============================================================================
# Floorplan and grid
# ============================================================================

# The partition's views come from its own flow
$(APERTURE_LEF) $(APERTURE_LIB) $(APERTURE_FAST_LIB) $(APERTURE_GDS) $(APERTURE_PADS): $(AP)/views/dc_aperture.lib.sha

$(TP)/floorplan.sha: $(TP)/synth/maar_dc.v $(APERTURE_LEF) FORCE
	$(call stamp,$(TP)/synth/maar_dc.v $(TP_SDC_FILES) $(APERTURE_LEF) $(wildcard $(APERTURE_LIB)) \
	  $(TP_FLOW) flow/maar_dc/floorplan.tcl,)

$(TP)/2_1_floorplan.odb: $(TP)/floorplan.sha $(TP)/synth/maar_dc.v $(APERTURE_LEF)
	$(TP_ENV) NETLIST=$(TP)/synth/maar_dc.v \
	  $(call layout,flow/maar_dc/floorplan.tcl,$(TP)/2_1_floorplan.log)

$(TP)/grid.sha: $(TP)/2_1_floorplan.odb $(APERTURE_PADS) FORCE
	$(call stamp,$(TP)/2_1_floorplan.odb $(APERTURE_PADS) $(TP_SDC_FILES) $(TP_FLOW) flow/maar_dc/pdn.tcl,)

$(TP)/2_2_grid.odb: $(TP)/grid.sha $(TP)/2_1_floorplan.odb
	$(TP_ENV) $(call layout,flow/maar_dc/pdn.tcl,$(TP)/2_2_grid.log)

# ============================================================================
# Placement
# ============================================================================

$(TP)/place.sha: $(TP)/2_2_grid.odb FORCE
	$(call stamp,$(TP)/2_2_grid.odb $(TP_SDC_FILES) $(TP_FLOW) flow/lib/spares.tcl flow/maar_dc/place.tcl,)

$(TP)/3_place.odb: $(TP)/place.sha $(TP)/2_2_grid.odb
	$(TP_ENV) $(call layout,flow/maar_dc/place.tcl,$(TP)/3_place.log)

$(TP)/3_place.def: $(TP)/3_place.odb

# Drop estimate in the functional mode, whose constants quiet the test nets
$(TP)/3_place.ir.log: $(TP)/3_place.odb flow/maar_dc/ir.tcl $(TP_SDC_FILES) $(TP_FLOW)
	$(TP_ENV) SDC=constraints/maar_dc/func.sdc IR_STEP=3_place \
	  $(call layout,flow/maar_dc/ir.tcl,$@)

# ============================================================================
# Clock tree
# ============================================================================

$(TP)/cts.sha: $(TP)/3_place.odb $(APERTURE_FAST_LIB) FORCE
	$(call stamp,$(TP)/3_place.odb $(APERTURE_FAST_LIB) $(TP_SDC_FILES) $(TP_LATE) flow/maar_dc/clock.tcl,$(LAYOUT_KIT))

$(TP)/4_cts.odb: $(TP)/cts.sha $(TP)/3_place.odb
	$(TP_ENV) $(call layout,flow/maar_dc/clock.tcl,$(TP)/4_cts.log)

# ============================================================================
# Routing
# ============================================================================

$(TP)/grt.sha: $(TP)/4_cts.odb FORCE
	$(call stamp,$(TP)/4_cts.odb $(APERTURE_FAST_LIB) $(TP_SDC_FILES) $(TP_LATE) flow/maar_dc/route.tcl,$(LAYOUT_KIT))

$(TP)/5_1_grt.odb: $(TP)/grt.sha $(TP)/4_cts.odb
	$(TP_ENV) $(call layout,flow/maar_dc/route.tcl,$(TP)/5_1_grt.log)

# Detailed routing runs on the Makefile's pinned thread count
$(TP)/route.sha: $(TP)/5_1_grt.odb FORCE
	$(call stamp,$(TP)/5_1_grt.odb $(TP_SDC_FILES) $(TP_LATE) flow/lib/routed.tcl flow/maar_dc/detail_route.tcl,$(LAYOUT_KIT))

$(TP)/5_2_route.odb: $(TP)/route.sha $(TP)/5_1_grt.odb
	$(TP_ENV) $(call layout_threads,flow/maar_dc/detail_route.tcl,$(TP)/5_2_route.log,$(ROUTE_THREADS))

# ============================================================================
# ECO and GDS
# ============================================================================

# Scripts that the top's ECO step sources on the routed design, in order
TP_ECO_SCRIPTS ?= flow/maar_dc/eco_shift_hold.tcl

# The ECO times the functional mode, where scan inputs into the partitions'
# ring registers are bounded without clock latency. Hold between the trees
# in shift is repaired with the flow's constraints up to global routing.
TP_ECO_SDC := constraints/maar_dc/func.sdc

$(TP)/eco.sha: $(TP)/5_2_route.odb FORCE
	$(call stamp,$(TP)/5_2_route.odb $(TP_SDC_FILES) $(TP_LATE) flow/lib/routed.tcl flow/maar_dc/eco.tcl \
	  flow/maar_dc/band_fill.tcl flow/maar_dc/bus_spacing.tcl $(TP_ECO_SCRIPTS),$(LAYOUT_KIT) $(TP_ECO_SDC))

$(TP)/6_final.odb: $(TP)/eco.sha $(TP)/5_2_route.odb
	$(TP_ENV) SDC=$(TP_ECO_SDC) ECO_BASE=5_2_route ECO_OUT=6_final ECO_SCRIPTS="$(TP_ECO_SCRIPTS)" \
	  $(call layout_threads,flow/maar_dc/eco.tcl,$(TP)/6_final.log,$(ROUTE_THREADS))

$(TP)/6_final.def: $(TP)/6_final.odb

# The partition comes from its own GDS, the SRAMs and cells from the kit's
$(TP)/6_final.gds: $(TP)/6_final.odb $(APERTURE_GDS) flow/lib/stream.py
	DEF=$(TP)/6_final.def GDS=$@ TOP=maar_dc MACRO_LEFS="$(APERTURE_LEF)" MACRO_GDS="$(APERTURE_GDS)" \
	  $(call stream,flow/lib/stream.py,$(TP)/6_final.gds.log)

# ============================================================================
# Partition output loads
# ============================================================================

# The loads that a routed top puts on the partition's outputs are written
# into the partition's constraints. The file is an input of the partition,
# so no rule of the flow remakes it: the target is run by hand on a
# release's top, and its result is committed. LOADS_SPEF can name sign-off's
# slow-corner parasitics of the same top, whose loads read 4 to 13% above
# the flow's extraction.
LOADS_TOP    ?= $(FINAL_TP)
LOADS_VIEWS  ?= $(FINAL_AP_VIEWS)
LOADS_RUN    ?= the layout in $(LOADS_TOP)
LOADS_MARGIN ?= 0.20
LOADS_SPEF   ?=
LOADS_DIR    := build/port_loads

.PHONY: port_loads
port_loads:
	@test -f $(LOADS_TOP)/6_final.odb || { echo "FAIL port_loads: no routed top in $(LOADS_TOP)"; exit 1; }
	@mkdir -p $(LOADS_DIR)
	@LEVEL=maar_dc BUILD_DIR=$(LOADS_TOP) SDC=constraints/maar_dc/func.sdc \
	  APERTURE_LEF=$(LOADS_VIEWS)/dc_aperture.lef APERTURE_LIB=$(LOADS_VIEWS)/dc_aperture_slow.lib \
	  LOADS_SDC=constraints/dc_aperture/port_loads.sdc LOADS_TABLE=$(LOADS_DIR)/port_loads.txt \
	  LOADS_RUN="$(LOADS_RUN)" LOADS_MARGIN=$(LOADS_MARGIN) LOADS_SPEF="$(LOADS_SPEF)" \
	  $(call layout,flow/lib/port_loads.tcl,$(LOADS_DIR)/port_loads.log) \
	  || { tail -n 5 $(LOADS_DIR)/port_loads.log; exit 1; }
	@grep -E '^(PASS|FAIL)' $(LOADS_DIR)/port_loads.log

# ============================================================================
# Picture
# ============================================================================

images: doc/images/maar_dc_placed.png

doc/images/maar_dc_placed.png: $(TP)/3_place.def flow/maar_dc/image.tcl
	DEF=$(TP)/3_place.def IMAGE=$@ APERTURE_LEF=$(APERTURE_LEF) \
	  $(call picture,flow/maar_dc/image.tcl,$(TP)/picture.log)

images: doc/images/maar_dc_routed.png

doc/images/maar_dc_routed.png: $(TP)/6_final.def flow/maar_dc/image.tcl
	DEF=$(TP)/6_final.def IMAGE=$@ APERTURE_LEF=$(APERTURE_LEF) \
	  $(call picture,flow/maar_dc/image.tcl,$(TP)/picture_routed.log)
