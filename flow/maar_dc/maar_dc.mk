# ============================================================================
# maar_dc.mk : floorplan, grid, placement and picture of the top
# ============================================================================

TP_FLOW      := flow/lib/setup.tcl flow/lib/scan.tcl flow/maar_dc/setup.tcl
TP_SDC_FILES := $(sort $(wildcard constraints/maar_dc/*.sdc))
APERTURE_LEF ?= $(AP)/views/dc_aperture.lef
APERTURE_LIB ?= $(AP)/views/dc_aperture_slow.lib

TP_ENV = LEVEL=maar_dc BUILD_DIR=$(TP) SDC=$(TOP_SDC) \
         APERTURE_LEF=$(APERTURE_LEF) APERTURE_LIB=$(APERTURE_LIB)

.PHONY: floorplan-maar_dc grid-maar_dc place-maar_dc ir-maar_dc cts-maar_dc route-maar_dc
floorplan-maar_dc: $(TP)/2_1_floorplan.odb
grid-maar_dc:      $(TP)/2_2_grid.odb
place-maar_dc:     $(TP)/3_place.odb
ir-maar_dc:        $(TP)/3_place.ir.log
cts-maar_dc:       $(TP)/4_cts.odb
route-maar_dc:     $(TP)/5_2_route.odb

# ============================================================================
# Floorplan and grid
# ============================================================================

# The partition's views come from its own flow
$(APERTURE_LEF) $(APERTURE_LIB): $(AP)/views/dc_aperture.lib.sha

$(TP)/floorplan.sha: $(TP)/synth/maar_dc.v $(APERTURE_LEF) FORCE
	$(call stamp,$(TP)/synth/maar_dc.v $(TP_SDC_FILES) $(APERTURE_LEF) $(wildcard $(APERTURE_LIB)) \
	  $(TP_FLOW) flow/maar_dc/floorplan.tcl,)

$(TP)/2_1_floorplan.odb: $(TP)/floorplan.sha $(TP)/synth/maar_dc.v $(APERTURE_LEF)
	$(TP_ENV) NETLIST=$(TP)/synth/maar_dc.v \
	  $(call layout,flow/maar_dc/floorplan.tcl,$(TP)/2_1_floorplan.log)

$(TP)/grid.sha: $(TP)/2_1_floorplan.odb FORCE
	$(call stamp,$(TP)/2_1_floorplan.odb $(TP_SDC_FILES) $(TP_FLOW) flow/maar_dc/pdn.tcl,)

$(TP)/2_2_grid.odb: $(TP)/grid.sha $(TP)/2_1_floorplan.odb
	$(TP_ENV) $(call layout,flow/maar_dc/pdn.tcl,$(TP)/2_2_grid.log)

# ============================================================================
# Placement
# ============================================================================

$(TP)/place.sha: $(TP)/2_2_grid.odb FORCE
	$(call stamp,$(TP)/2_2_grid.odb $(TP_SDC_FILES) $(TP_FLOW) flow/maar_dc/place.tcl,)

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

$(TP)/cts.sha: $(TP)/3_place.odb FORCE
	$(call stamp,$(TP)/3_place.odb $(TP_SDC_FILES) $(TP_FLOW) flow/lib/corners.tcl flow/maar_dc/clock.tcl,)

$(TP)/4_cts.odb: $(TP)/cts.sha $(TP)/3_place.odb
	$(TP_ENV) $(call layout,flow/maar_dc/clock.tcl,$(TP)/4_cts.log)

# ============================================================================
# Routing
# ============================================================================

TP_ROUTE_THREADS := 8

$(TP)/route.sha: $(TP)/4_cts.odb FORCE
	$(call stamp,$(TP)/4_cts.odb $(TP_SDC_FILES) $(TP_FLOW) flow/maar_dc/route.tcl,)

$(TP)/5_2_route.odb: $(TP)/route.sha $(TP)/4_cts.odb
	$(TP_ENV) $(call layout_threads,flow/maar_dc/route.tcl,$(TP)/5_route.log,$(TP_ROUTE_THREADS))

# ============================================================================
# Picture
# ============================================================================

images: doc/images/maar_dc_placed.png

doc/images/maar_dc_placed.png: $(TP)/3_place.def flow/maar_dc/image.tcl
	DEF=$(TP)/3_place.def IMAGE=$@ APERTURE_LEF=$(APERTURE_LEF) \
	  $(call picture,flow/maar_dc/image.tcl,$(TP)/picture.log)
