# ============================================================================
# Makefile : synthesis and layout of both levels
# ============================================================================

THREADS ?= 4
LEVEL   ?= dc_aperture

include tools/tools.mk

.PHONY: all synth floorplan place cts check images clean FORCE
.DELETE_ON_ERROR:

# ============================================================================
# Process kit
# ============================================================================

# Technology and cell LEFs are the platform's, which sign-off reads too; its
# technology LEF has other TopMetal1 tracks and via rules than the kit's.
KIT           := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM      := $(FLOW_HOME)/platforms/ihp-sg13g2
TECH_LEF      := $(PLATFORM)/lef/sg13g2_tech.lef
CELL_LEF      := $(PLATFORM)/lef/sg13g2_stdcell.lef
SRAM_LEF      := $(KIT)/sg13g2_sram/lef/RM_IHPSG13_2P_512x16_c2_bm_bist.lef
SLOW_LIB      := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
FAST_LIB      := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
SRAM_SLOW_LIB := $(KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_512x16_c2_bm_bist_slow_1p08V_125C.lib
SRAM_FAST_LIB := $(KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_512x16_c2_bm_bist_fast_1p32V_m55C.lib
RC_SCRIPT     := $(PLATFORM)/setRC.tcl

SYNTH_LIBS    := $(SLOW_LIB) $(SRAM_SLOW_LIB)
KIT_FILES     := $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) $(SYNTH_LIBS) $(RC_SCRIPT)

export THREADS TECH_LEF CELL_LEF SRAM_LEF SLOW_LIB FAST_LIB SRAM_SLOW_LIB SRAM_FAST_LIB RC_SCRIPT

# ============================================================================
# Sources
# ============================================================================

RTL_FILES    ?= rtl/dc_pkg.sv $(filter-out rtl/dc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
APERTURE_SDC ?= constraints/dc_aperture/flow.sdc
TOP_SDC      ?= constraints/maar_dc/flow.sdc

AP := build/dc_aperture
TP := build/maar_dc

# ============================================================================
# Content stamps
# ============================================================================

# A stamp holds the checksums of a step's inputs and is rewritten only when
# they change, so a step reruns on new content and never on a new date.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@echo "$(2)" | sha256sum >> $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@
endef

FORCE:

# ============================================================================
# Whole flow
# ============================================================================

all: $(AP)/4_cts.odb $(TP)/synth/maar_dc.v check

synth:     synth-$(LEVEL)
floorplan: floorplan-$(LEVEL)
place:     place-$(LEVEL)
cts:       cts-$(LEVEL)

# ============================================================================
# Partition
# ============================================================================

AP_FLOW := flow/lib/setup.tcl flow/lib/scan.tcl flow/dc_aperture/setup.tcl

.PHONY: synth-dc_aperture floorplan-dc_aperture place-dc_aperture cts-dc_aperture
synth-dc_aperture:     $(AP)/synth/dc_aperture.v
floorplan-dc_aperture: $(AP)/2_floorplan.odb
place-dc_aperture:     $(AP)/3_place.odb
cts-dc_aperture:       $(AP)/4_cts.odb

$(AP)/synth/inputs.sha: FORCE
	$(call stamp,$(RTL_FILES) $(APERTURE_SDC) tools/synth.tcl,$(KIT_FILES))

$(AP)/synth/dc_aperture.v: $(AP)/synth/inputs.sha
	$(call synthesize,dc_aperture,$(@D),$(RTL_FILES),$(APERTURE_SDC),)

$(AP)/floorplan.sha: FORCE
	$(call stamp,$(AP)/synth/dc_aperture.v $(APERTURE_SDC) $(AP_FLOW) \
	  flow/dc_aperture/floorplan.tcl flow/dc_aperture/pdn.tcl,$(KIT_FILES))

$(AP)/2_floorplan.odb: $(AP)/floorplan.sha $(AP)/synth/dc_aperture.v
	LEVEL=dc_aperture BUILD_DIR=$(AP) SDC=$(APERTURE_SDC) NETLIST=$(AP)/synth/dc_aperture.v \
	  $(call layout,flow/dc_aperture/floorplan.tcl,$(AP)/2_floorplan.log)

$(AP)/place.sha: FORCE
	$(call stamp,$(AP)/2_floorplan.odb $(APERTURE_SDC) $(AP_FLOW) flow/dc_aperture/place.tcl,$(KIT_FILES))

$(AP)/3_place.odb: $(AP)/place.sha $(AP)/2_floorplan.odb
	LEVEL=dc_aperture BUILD_DIR=$(AP) SDC=$(APERTURE_SDC) \
	  $(call layout,flow/dc_aperture/place.tcl,$(AP)/3_place.log)

$(AP)/cts.sha: FORCE
	$(call stamp,$(AP)/3_place.odb $(APERTURE_SDC) $(AP_FLOW) flow/dc_aperture/clock.tcl,$(KIT_FILES))

$(AP)/4_cts.odb: $(AP)/cts.sha $(AP)/3_place.odb
	LEVEL=dc_aperture BUILD_DIR=$(AP) SDC=$(APERTURE_SDC) \
	  $(call layout,flow/dc_aperture/clock.tcl,$(AP)/4_cts.log)

# ============================================================================
# Top
# ============================================================================

.PHONY: synth-maar_dc
synth-maar_dc: $(TP)/synth/maar_dc.v

$(TP)/synth/inputs.sha: FORCE
	$(call stamp,$(RTL_FILES) $(TOP_SDC) tools/synth.tcl,$(KIT_FILES))

$(TP)/synth/maar_dc.v: $(TP)/synth/inputs.sha
	$(call synthesize,maar_dc,$(@D),$(RTL_FILES),$(TOP_SDC),dc_aperture)

# ============================================================================
# Checks and pictures
# ============================================================================

check: $(AP)/3_place.odb
	LEVEL=dc_aperture BUILD_DIR=$(AP) SDC=$(APERTURE_SDC) DEF=$(AP)/3_place.def \
	  $(call layout,tests/floorplan_check.tcl,$(AP)/floorplan_check.log) \
	  || { tail -n 40 $(AP)/floorplan_check.log; exit 1; }
	@grep -E '^(PASS|FAIL)' $(AP)/floorplan_check.log

images: doc/images/dc_aperture_placed.png

doc/images/dc_aperture_placed.png: $(AP)/3_place.def flow/lib/picture.tcl
	DEF=$(AP)/3_place.def IMAGE=$@ $(call picture,flow/lib/picture.tcl,$(AP)/picture.log)

clean:
	rm -rf $(AP) $(TP)/synth
