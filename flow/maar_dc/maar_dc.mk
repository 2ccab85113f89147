# ============================================================================
# maar_dc.mk : floorplan, grid, placement and picture of the top
# ============================================================================

TP_FLOW      := flow/lib/setup.tcl flow/lib/scan.tcl flow/maar_dc/setup.tcl
APERTURE_LEF ?= $(AP)/views/dc_aperture.lef
APERTURE_LIB ?= $(AP)/views/dc_aperture_slow.lib

TP_ENV = LEVEL=maar_dc BUILD_DIR=$(TP) SDC=$(TOP_SDC) \
         APERTURE_LEF=$(APERTURE_LEF) APERTURE_LIB=$(APERTURE_LIB)

.PHONY: floorplan-maar_dc grid-maar_dc place-maar_dc
floorplan-maar_dc: $(TP)/2_1_floorplan.odb
grid-maar_dc:      $(TP)/2_2_grid.odb
place-maar_dc:     $(TP)/3_place.odb

# ============================================================================
# Floorplan and grid
# ============================================================================

$(TP)/floorplan.sha: FORCE
	$(call stamp,$(TP)/synth/maar_dc.v $(TOP_SDC) $(APERTURE_LEF) $(wildcard $(APERTURE_LIB)) \
	  $(TP_FLOW) flow/maar_dc/floorplan.tcl,)

$(TP)/2_1_floorplan.odb: $(TP)/floorplan.sha $(TP)/synth/maar_dc.v $(APERTURE_LEF)
	$(TP_ENV) NETLIST=$(TP)/synth/maar_dc.v \
	  $(call layout,flow/maar_dc/floorplan.tcl,$(TP)/2_1_floorplan.log)

$(TP)/grid.sha: FORCE
	$(call stamp,$(TP)/2_1_floorplan.odb $(TP_FLOW) flow/maar_dc/pdn.tcl,)

$(TP)/2_2_grid.odb: $(TP)/grid.sha $(TP)/2_1_floorplan.odb
	$(TP_ENV) $(call layout,flow/maar_dc/pdn.tcl,$(TP)/2_2_grid.log)

# ============================================================================
# Placement
# ============================================================================

$(TP)/place.sha: FORCE
	$(call stamp,$(TP)/2_2_grid.odb $(TP_FLOW) flow/maar_dc/place.tcl,)

$(TP)/3_place.odb: $(TP)/place.sha $(TP)/2_2_grid.odb
	$(TP_ENV) $(call layout,flow/maar_dc/place.tcl,$(TP)/3_place.log)

$(TP)/3_place.def: $(TP)/3_place.odb

# ============================================================================
# Picture
# ============================================================================

images: doc/images/maar_dc_placed.png

doc/images/maar_dc_placed.png: $(TP)/3_place.def flow/maar_dc/image.tcl
	DEF=$(TP)/3_place.def IMAGE=$@ APERTURE_LEF=$(APERTURE_LEF) \
	  $(call picture,flow/maar_dc/image.tcl,$(TP)/picture.log)
