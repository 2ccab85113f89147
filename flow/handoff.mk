# ============================================================================
# handoff.mk : views of both levels for chip integration
# ============================================================================

HANDOFF         ?= build/handoff
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES   := func shift mbist
TP_VIEWS        := $(FINAL_TP)/views

# The partition's views that the top's views and constraints read
HANDOFF_AP_LEF      := $(FINAL_AP_VIEWS)/dc_aperture.lef
HANDOFF_AP_LIB      := $(FINAL_AP_VIEWS)/dc_aperture_slow.lib
HANDOFF_AP_FAST_LIB := $(FINAL_AP_VIEWS)/dc_aperture_fast.lib

HANDOFF_TP_ENV = LEVEL=maar_dc BUILD_DIR=$(FINAL_TP) SDC=$(TOP_SDC) APERTURE_LEF=$(HANDOFF_AP_LEF) \
                 APERTURE_LIB=$(HANDOFF_AP_LIB) APERTURE_FAST_LIB=$(HANDOFF_AP_FAST_LIB)

# $(call handoff_files,LEVEL): every file that a level hands over
handoff_files = $(addprefix $(HANDOFF)/$(1)/$(1),.gds .lef .v \
                  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
                  $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))

AP_HANDOFF := $(call handoff_files,dc_aperture)
TP_HANDOFF := $(call handoff_files,maar_dc)

.PHONY: handoff handoff-timing

# Every file must exist and hold something, and each abstract must give
# every signal pin its antenna area.
handoff: $(AP_HANDOFF) $(TP_HANDOFF)
	python3 -B flow/lib/handoff_check.py $(AP_HANDOFF) $(TP_HANDOFF)

# ============================================================================
# Partition
# ============================================================================

# The partition's views are the ones that the top was built on
$(filter-out %.sdc,$(AP_HANDOFF)): $(HANDOFF)/dc_aperture/%: $(FINAL_AP_VIEWS)/dc_aperture.lib.sha
	@mkdir -p $(@D)
	cp $(FINAL_AP_VIEWS)/$* $@

$(HANDOFF)/dc_aperture/dc_aperture_%.sdc: $(FINAL_AP)/6_final.odb $(AP_SDC_FILES) flow/lib/handoff_sdc.tcl \
                                          flow/dc_aperture/setup.tcl
	@mkdir -p $(@D) $(FINAL_AP_VIEWS)
	LEVEL=dc_aperture BUILD_DIR=$(FINAL_AP) SDC=constraints/dc_aperture/$*.sdc SDC_OUT=$@ \
	  $(call layout,flow/lib/handoff_sdc.tcl,$(FINAL_AP_VIEWS)/sdc_$*.log)

# ============================================================================
# Top
# ============================================================================

# One session for each corner, as for the partition
$(TP_VIEWS)/maar_dc.lib.sha: $(FINAL_TP)/6_final.odb $(FINAL_AP_VIEWS)/dc_aperture.lib.sha flow/maar_dc/views.tcl \
                             flow/maar_dc/setup.tcl constraints/maar_dc/views.sdc $(TP_SDC_FILES)
	@mkdir -p $(TP_VIEWS)
	for corner in $(HANDOFF_CORNERS); do \
	  $(HANDOFF_TP_ENV) SDC=constraints/maar_dc/views.sdc VIEW_CORNER=$$corner \
	    $(call layout,flow/maar_dc/views.tcl,$(TP_VIEWS)/views_$$corner.log) || exit 1; \
	done
	sha256sum $(TP_VIEWS)/maar_dc.lef $(TP_VIEWS)/maar_dc.v $(TP_VIEWS)/maar_dc_*.lib $(TP_VIEWS)/maar_dc_*.spef > $@

$(filter-out %.gds %.sdc,$(TP_HANDOFF)): $(HANDOFF)/maar_dc/%: $(TP_VIEWS)/maar_dc.lib.sha
	@mkdir -p $(@D)
	cp $(TP_VIEWS)/$* $@

$(HANDOFF)/maar_dc/maar_dc.gds: $(FINAL_TP)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/maar_dc/maar_dc_%.sdc: $(FINAL_TP)/6_final.odb $(HANDOFF_AP_LEF) $(HANDOFF_AP_LIB) $(TP_SDC_FILES) \
                                  flow/lib/handoff_sdc.tcl flow/maar_dc/setup.tcl
	@mkdir -p $(@D) $(TP_VIEWS)
	$(HANDOFF_TP_ENV) SDC=constraints/maar_dc/$*.sdc SDC_OUT=$@ \
	  $(call layout,flow/lib/handoff_sdc.tcl,$(TP_VIEWS)/sdc_$*.log)

# ============================================================================
# Top on its own Liberty view
# ============================================================================

# Port slack in the functional mode, flat on the hand-off netlists and
# parasitics, then on the top's Liberty view. Both sessions of a corner run
# before the target fails.
PORT_TIMING  ?= build/handoff_timing
PORT_CORNERS ?= slow fast

handoff-timing: handoff
	mkdir -p $(PORT_TIMING)
	@failed=0; \
	for corner in $(PORT_CORNERS); do \
	  for view in flat liberty; do \
	    log=$(PORT_TIMING)/ports_$${view}_$$corner.log; \
	    PORT_VIEW=$$view CORNER=$$corner HANDOFF_DIR=$(HANDOFF) PORT_DIR=$(PORT_TIMING) \
	      SDC=constraints/maar_dc/func.sdc $(call layout,flow/maar_dc/port_timing.tcl,$$log) \
	      || { tail -n 5 $$log; failed=1; }; \
	  done; \
	  sed -n '/^Worst port slack/,$$p' $(PORT_TIMING)/ports_liberty_$$corner.log; \
	done; \
	exit $$failed
