# ============================================================================
# eco.mk : metal-only ECO of both levels on the final databases
# ============================================================================

# Both may be set on the command line, so that a patch set that is not
# applied can be counted in a folder of its own
ECO             ?= build/eco
ECO_SRC := $(ECO)/src
EAP     := $(ECO)/dc_aperture
ETP     := $(ECO)/maar_dc

ECO_PATCH_FILES ?= $(sort $(wildcard eco/*.patch))
ECO_MODES   := func shift mbist

# Sources that a patch adds join the list as well
ECO_ADDED := $(shell sed -n -E 's|^\+\+\+ b/(rtl/[^[:space:]]+\.sv).*|\1|p' /dev/null $(ECO_PATCH_FILES))
ECO_RTL   := $(addprefix $(ECO_SRC)/,rtl/dc_pkg.sv $(filter-out rtl/dc_pkg.sv,$(sort $(wildcard rtl/*.sv) $(ECO_ADDED))))

ECO_FLOW  := flow/lib/eco.tcl flow/lib/eco_spares.tcl flow/lib/routed.tcl flow/lib/corners.tcl flow/lib/setup.tcl flow/lib/scan.tcl
EAP_FLOW  := $(ECO_FLOW) flow/dc_aperture/setup.tcl flow/dc_aperture/eco_settings.tcl
ETP_FLOW  := $(ECO_FLOW) flow/maar_dc/setup.tcl flow/maar_dc/eco_settings.tcl

.PHONY: eco eco-src eco-synth eco-patch eco-count eco-route eco-partition eco-top eco-timing eco-equiv eco-check

# The top's edit reads the partition's new views, so eco-route takes the
# partition to its views before the top is routed. A hand-mapped patch
# needs no resynthesis for its edit, but the resynthesized netlists are
# the sign-off's synthesis results, so eco builds them too.
eco:             eco-synth eco-partition eco-top eco-timing
eco-src:         $(ECO_SRC)/patched.sha
eco-synth:       $(EAP)/synth/dc_aperture.v $(ETP)/synth/maar_dc.v
eco-patch:       $(EAP)/patch/spares.v $(ETP)/patch/spares.v
eco-route:       $(EAP)/2_route.odb $(ETP)/2_route.odb
eco-partition:   $(EAP)/views/dc_aperture.lib.sha
eco-top:         $(ETP)/6_final.gds
eco-timing:      $(EAP)/eco_timing.txt $(ETP)/eco_timing.txt

# ============================================================================
# Patched sources
# ============================================================================

# The frozen sources are copied and patched under the build folder. Patches
# must apply exactly, without fuzz, or the step fails.
$(ECO_SRC)/inputs.sha: FORCE
	$(call stamp,$(shell find rtl model tb -type f | sort) $(ECO_PATCH_FILES),)

$(ECO_SRC)/patched.sha: $(ECO_SRC)/inputs.sha
	@test -n "$(ECO_PATCH_FILES)" || { echo "FAIL eco-src: no patch in eco/, nothing to change"; exit 1; }
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/model $(ECO_SRC)/tb
	cp -r rtl model tb $(ECO_SRC)/
	@for patch in $(ECO_PATCH_FILES); do \
	  echo "patch $$patch"; \
	  patch -p1 -d $(ECO_SRC) --batch --forward --fuzz=0 --no-backup-if-mismatch -i $(CURDIR)/$$patch || exit 1; \
	done
	cd $(ECO_SRC) && find rtl model tb -type f | sort | xargs sha256sum > patched.sha

# ============================================================================
# Synthesis
# ============================================================================

# Same script, settings and kept modules as the release databases
$(EAP)/synth/inputs.sha: FORCE $(ECO_SRC)/patched.sha
	$(call stamp,$(ECO_RTL) $(AP_SDC_FILES) tools/synth.tcl,$(KIT_FILES))

$(EAP)/synth/dc_aperture.v: $(EAP)/synth/inputs.sha
	$(call synthesize,dc_aperture,$(@D),$(ECO_RTL),$(APERTURE_SYNTH_SDC),)

$(ETP)/synth/inputs.sha: FORCE $(ECO_SRC)/patched.sha
	$(call stamp,$(ECO_RTL) $(TOP_SDC) tools/synth.tcl,$(KIT_FILES) $(TOP_KEEP))

$(ETP)/synth/maar_dc.v: $(ETP)/synth/inputs.sha
	$(call synthesize,maar_dc,$(@D),$(ECO_RTL),$(TOP_SDC),dc_aperture,$(TOP_KEEP))

# ============================================================================
# Partition
# ============================================================================

EAP_ENV = LEVEL=dc_aperture BUILD_DIR=$(EAP) SDC=$(ROUTE_SDC)

# The start is the release database as the partition's flow leaves it
$(EAP)/0_start.odb: $(AP)/6_final.odb
	@mkdir -p $(@D)
	cp $< $@

# Registers whose logic differs, by an equivalence check of the release's
# netlist against the new one
$(EAP)/diff/points.txt: $(EAP)/synth/dc_aperture.v $(AP)/synth/dc_aperture.v tools/equiv/points.py
	$(call eco_points,dc_aperture,$(@D),$(AP)/synth/dc_aperture.v,$(EAP)/synth/dc_aperture.v,)

# The changed logic as a module on the start nets, and that module on
# the spare kinds alone
$(EAP)/patch.sha: FORCE $(EAP)/0_start.odb $(EAP)/synth/dc_aperture.v $(AP)/synth/dc_aperture.v $(EAP)/diff/points.txt
	$(call stamp,$(EAP)/0_start.odb $(EAP)/synth/dc_aperture.v $(AP)/synth/dc_aperture.v $(EAP)/diff/points.txt \
	  $(wildcard eco/dc_aperture.registers) $(AP_SDC_FILES) $(EAP_FLOW) flow/lib/eco_patch.tcl,$(LAYOUT_KIT))

$(EAP)/patch/patch.v: $(EAP)/patch.sha
	@mkdir -p $(@D)
	$(EAP_ENV) ECO_NETLIST=$(EAP)/synth/dc_aperture.v ECO_REFERENCE=$(AP)/synth/dc_aperture.v \
	  ECO_REGISTERS=eco/dc_aperture.registers ECO_POINTS=$(EAP)/diff/points.txt PATCH_DIR=$(@D) \
	  $(call layout,flow/lib/eco_patch.tcl,$(@D)/patch.log) || { grep -E '^FAIL|ERROR' $(@D)/patch.log; exit 1; }

# A patch mapped by hand (eco/LEVEL_patch.v with its start pins in
# eco/LEVEL.connect) takes the place of the synthesized one for the patch
# set of eco/. A patch set named on the command line is always synthesized.
ECO_OWN_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_OTHER_SET   := $(filter-out $(ECO_OWN_PATCHES),$(ECO_PATCH_FILES))$(filter-out $(ECO_PATCH_FILES),$(ECO_OWN_PATCHES))
EAP_HAND        := $(if $(ECO_OTHER_SET),,$(wildcard eco/dc_aperture_patch.v))

ifneq ($(EAP_HAND),)
$(EAP)/patch/spares.v: $(EAP_HAND) eco/dc_aperture.connect $(EAP)/0_start.odb flow/lib/eco_hand.tcl $(EAP_FLOW)
	@mkdir -p $(@D)
	$(EAP_ENV) PATCH_DIR=$(@D) ECO_HAND=$(EAP_HAND) ECO_CONNECT=eco/dc_aperture.connect \
	  $(call layout,flow/lib/eco_hand.tcl,$(@D)/hand.log) || { tail -n 20 $(@D)/hand.log; exit 1; }
else
$(EAP)/patch/spares.v: $(EAP)/patch/patch.v tools/synth_spares.tcl
	$(call synth_spares,$<,$(@D),$$(cat $(@D)/spare_cells)) || { tail -n 20 $(@D)/spares.log; exit 1; }
endif

$(EAP)/patch/binding.txt: $(EAP)/patch/spares.v $(EAP)/0_start.odb flow/lib/eco_count.tcl
	@$(EAP_ENV) PATCH_DIR=$(@D) $(call layout,flow/lib/eco_count.tcl,$(@D)/count.log) \
	  ; status=$$?; cat $(@D)/count.txt; grep -E '^(PASS|FAIL) ' $(@D)/count.log \
	  || echo "FAIL eco-count dc_aperture: no result, see $(@D)/count.log"; exit $$status

$(EAP)/edit.sha: FORCE $(EAP)/patch/binding.txt
	$(call stamp,$(EAP)/0_start.odb $(EAP)/patch/spares.v $(EAP)/patch/binding.txt $(EAP)/patch/patch.ports \
	  $(AP_SDC_FILES) $(EAP_FLOW) flow/lib/eco_edit.tcl,$(LAYOUT_KIT))

$(EAP)/1_edit.odb: $(EAP)/edit.sha
	$(EAP_ENV) PATCH_DIR=$(EAP)/patch $(call layout,flow/lib/eco_edit.tcl,$(EAP)/1_edit.log)

$(EAP)/route.sha: FORCE $(EAP)/1_edit.odb
	$(call stamp,$(EAP)/1_edit.odb $(AP_SDC_FILES) $(EAP_FLOW) flow/lib/eco_route.tcl,$(LAYOUT_KIT))

$(EAP)/2_route.odb: $(EAP)/route.sha
	$(EAP_ENV) $(call layout_threads,flow/lib/eco_route.tcl,$(EAP)/2_route.log,$(ROUTE_THREADS))

$(EAP)/final.sha: FORCE $(EAP)/2_route.odb
	$(call stamp,$(EAP)/2_route.odb $(AP_SDC_FILES) $(EAP_FLOW) flow/lib/eco_final.tcl,$(LAYOUT_KIT))

$(EAP)/6_final.odb: $(EAP)/final.sha
	$(EAP_ENV) $(call layout_threads,flow/lib/eco_final.tcl,$(EAP)/6_final.log,$(ROUTE_THREADS))

$(EAP)/6_final.def: $(EAP)/6_final.odb

$(EAP)/6_final.gds: $(EAP)/6_final.odb flow/lib/stream.py
	DEF=$(EAP)/6_final.def GDS=$@ TOP=dc_aperture \
	  $(call stream,flow/lib/stream.py,$(EAP)/6_final.gds.log)

# Views as the partition's flow writes them, one corner a session
$(EAP)/views/dc_aperture.lib.sha: $(EAP)/6_final.odb $(EAP)/6_final.gds flow/dc_aperture/views.tcl \
                                  constraints/dc_aperture/views.sdc $(AP_SDC_FILES)
	@mkdir -p $(@D)
	cp $(EAP)/6_final.gds $(@D)/dc_aperture.gds
	for corner in slow typ fast; do \
	  LEVEL=dc_aperture BUILD_DIR=$(EAP) SDC=constraints/dc_aperture/views.sdc VIEW_CORNER=$$corner \
	    $(call layout,flow/dc_aperture/views.tcl,$(@D)/views_$$corner.log) || exit 1; \
	done
	sha256sum $(@D)/dc_aperture* > $@

# ============================================================================
# Top
# ============================================================================

# The top reads the partition's new views throughout
EAP_VIEWS := $(EAP)/views
ETP_ENV    = LEVEL=maar_dc BUILD_DIR=$(ETP) SDC=$(TP_ECO_SDC) APERTURE_LEF=$(EAP_VIEWS)/dc_aperture.lef \
             APERTURE_LIB=$(EAP_VIEWS)/dc_aperture_slow.lib APERTURE_FAST_LIB=$(EAP_VIEWS)/dc_aperture_fast.lib

$(EAP_VIEWS)/dc_aperture.lef $(EAP_VIEWS)/dc_aperture_slow.lib $(EAP_VIEWS)/dc_aperture_fast.lib \
  $(EAP_VIEWS)/dc_aperture.gds: $(EAP_VIEWS)/dc_aperture.lib.sha

$(ETP)/0_start.odb: $(TP)/6_final.odb
	@mkdir -p $(@D)
	cp $< $@

# The partition is a box of the release's timing view, whose ports the ECO
# keeps
$(ETP)/diff/points.txt: $(ETP)/synth/maar_dc.v $(TP)/synth/maar_dc.v $(APERTURE_LIB) tools/equiv/points.py
	$(call eco_points,maar_dc,$(@D),$(TP)/synth/maar_dc.v,$(ETP)/synth/maar_dc.v,$(APERTURE_LIB))

# The top's patch and count read the release's partition views, whose
# ports a metal-only change keeps, so that they need no partition ECO
ETP_PATCH_ENV = LEVEL=maar_dc BUILD_DIR=$(ETP) SDC=$(TP_ECO_SDC)

$(ETP)/patch.sha: FORCE $(ETP)/0_start.odb $(ETP)/synth/maar_dc.v $(TP)/synth/maar_dc.v $(ETP)/diff/points.txt
	$(call stamp,$(ETP)/0_start.odb $(ETP)/synth/maar_dc.v $(TP)/synth/maar_dc.v $(ETP)/diff/points.txt \
	  $(wildcard eco/maar_dc.registers) $(TP_SDC_FILES) $(ETP_FLOW) flow/lib/eco_patch.tcl,$(LAYOUT_KIT))

$(ETP)/patch/patch.v: $(ETP)/patch.sha
	@mkdir -p $(@D)
	$(ETP_PATCH_ENV) ECO_NETLIST=$(ETP)/synth/maar_dc.v ECO_REFERENCE=$(TP)/synth/maar_dc.v \
	  ECO_REGISTERS=eco/maar_dc.registers ECO_POINTS=$(ETP)/diff/points.txt PATCH_DIR=$(@D) \
	  $(call layout,flow/lib/eco_patch.tcl,$(@D)/patch.log) || { grep -E '^FAIL|ERROR' $(@D)/patch.log; exit 1; }

$(ETP)/patch/spares.v: $(ETP)/patch/patch.v tools/synth_spares.tcl
	$(call synth_spares,$<,$(@D),$$(cat $(@D)/spare_cells)) || { tail -n 20 $(@D)/spares.log; exit 1; }

$(ETP)/patch/binding.txt: $(ETP)/patch/spares.v $(ETP)/0_start.odb flow/lib/eco_count.tcl
	@$(ETP_PATCH_ENV) PATCH_DIR=$(@D) $(call layout,flow/lib/eco_count.tcl,$(@D)/count.log) \
	  ; status=$$?; cat $(@D)/count.txt; grep -E '^(PASS|FAIL) ' $(@D)/count.log \
	  || echo "FAIL eco-count maar_dc: no result, see $(@D)/count.log"; exit $$status

$(ETP)/edit.sha: FORCE $(ETP)/patch/binding.txt $(EAP_VIEWS)/dc_aperture.lef
	$(call stamp,$(ETP)/0_start.odb $(ETP)/patch/spares.v $(ETP)/patch/binding.txt $(ETP)/patch/patch.ports \
	  $(EAP_VIEWS)/dc_aperture.lef $(EAP_VIEWS)/dc_aperture_slow.lib $(EAP_VIEWS)/dc_aperture_fast.lib \
	  $(TP_SDC_FILES) $(ETP_FLOW) flow/lib/eco_edit.tcl,$(LAYOUT_KIT))

$(ETP)/1_edit.odb: $(ETP)/edit.sha
	@cmp -s $(EAP_VIEWS)/dc_aperture.lef $(APERTURE_LEF) \
	  && echo "Partition abstract unchanged by the ECO" \
	  || echo "Partition abstract changed by the ECO"
	$(ETP_ENV) PATCH_DIR=$(ETP)/patch $(call layout,flow/lib/eco_edit.tcl,$(ETP)/1_edit.log)

$(ETP)/route.sha: FORCE $(ETP)/1_edit.odb
	$(call stamp,$(ETP)/1_edit.odb $(TP_SDC_FILES) $(ETP_FLOW) flow/lib/eco_route.tcl,$(LAYOUT_KIT))

$(ETP)/2_route.odb: $(ETP)/route.sha
	$(ETP_ENV) $(call layout_threads,flow/lib/eco_route.tcl,$(ETP)/2_route.log,$(ROUTE_THREADS))

$(ETP)/final.sha: FORCE $(ETP)/2_route.odb
	$(call stamp,$(ETP)/2_route.odb $(TP_SDC_FILES) $(ETP_FLOW) flow/lib/eco_final.tcl,$(LAYOUT_KIT))

$(ETP)/6_final.odb: $(ETP)/final.sha
	$(ETP_ENV) $(call layout_threads,flow/lib/eco_final.tcl,$(ETP)/6_final.log,$(ROUTE_THREADS))

$(ETP)/6_final.def: $(ETP)/6_final.odb

$(ETP)/6_final.gds: $(ETP)/6_final.odb $(EAP_VIEWS)/dc_aperture.gds flow/lib/stream.py
	DEF=$(ETP)/6_final.def GDS=$@ TOP=maar_dc MACRO_LEFS="$(EAP_VIEWS)/dc_aperture.lef" \
	  MACRO_GDS="$(EAP_VIEWS)/dc_aperture.gds" \
	  $(call stream,flow/lib/stream.py,$(ETP)/6_final.gds.log)

# ============================================================================
# Spare count
# ============================================================================

# Both levels are counted before the step fails
eco-count:
	@failed=""; \
	for target in $(EAP)/patch/binding.txt $(ETP)/patch/binding.txt; do \
	  $(MAKE) --no-print-directory $$target ECO=$(ECO) ECO_PATCH_FILES="$(ECO_PATCH_FILES)" THREADS=$(THREADS) \
	    || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL eco-count:$$failed"; exit 1; fi; \
	echo "PASS eco-count"

# ============================================================================
# Timing by mode
# ============================================================================

# Each mode is timed in a session of its own, with both corners. Every mode
# runs before the step fails, and the results stay in eco_timing.log.
define eco_timing
	@failed=0; rm -f $(@D)/eco_timing.log; \
	for mode in $(ECO_MODES); do \
	  log=$(@D)/timing_$$mode.log; \
	  $(2) SDC=constraints/$(1)/$$mode.sdc MODE=$$mode \
	    $(call layout,flow/lib/eco_timing.tcl,$$log) || failed=1; \
	  grep -E '^(PASS|FAIL|Patch paths) ' $$log >> $(@D)/eco_timing.log \
	    || { echo "FAIL $$mode: no result, see $$log" >> $(@D)/eco_timing.log; failed=1; }; \
	done; \
	cat $(@D)/eco_timing.log; \
	if grep -q '^FAIL' $(@D)/eco_timing.log; then failed=1; fi; \
	[ $$failed = 0 ] && cp $(@D)/eco_timing.log $@
endef

$(EAP)/eco_timing.txt: $(EAP)/6_final.odb flow/lib/eco_timing.tcl $(EAP_FLOW) $(AP_SDC_FILES)
	$(call eco_timing,dc_aperture,$(EAP_ENV))

$(ETP)/eco_timing.txt: $(ETP)/6_final.odb flow/lib/eco_timing.tcl $(ETP_FLOW) $(TP_SDC_FILES)
	$(call eco_timing,maar_dc,$(ETP_ENV))

# ============================================================================
# Checks on the ECO
# ============================================================================

# Inputs and result folders of the own checks on the ECO's layouts and
# patched sources. An ECO brings its sign-off configurations as
# signoff/LEVEL_eco.toml, whose folders these name.
ECO_CHECK_VARS  = FINAL_AP=$(ECO)/dc_aperture FINAL_TP=$(ECO)/maar_dc SRC=$(ECO)/src \
                  LISTS=$(ECO)/lists PROBES=$(ECO)/tests NETSIM=$(ECO)/netsim \
                  FLAT=$(ECO)/flat EQ=$(ECO)/equiv HANDOFF=$(ECO)/handoff \
                  PORT_TIMING=$(ECO)/handoff_timing ANTENNA_DIR=$(ECO)/strict_antenna \
                  POWER_OUT=$(ECO)/power TAP_CONFIG=signoff/maar_dc_eco.toml SPARES_USED=any \
                  AP_SIGNOFF_OUT=$(SIGNOFF_DIR)/dc_aperture_eco TOP_SIGNOFF_OUT=$(SIGNOFF_DIR)/maar_dc_eco

# Checks of the ECO alone: its timing in every mode and the floorplan checks
# of its layouts
ECO_ONLY_CHECKS := eco-timing eco-check

# The ECO's sign-off: the ECO at both levels, the sign-off command on each
# level's ECO configuration, and every own check on the ECO's layouts
.PHONY: eco-signoff eco_checks
eco-signoff:
	@failed=""; \
	$(MAKE) eco THREADS=$(THREADS) || failed="$$failed eco"; \
	for level in dc_aperture maar_dc; do \
	  signoff run signoff/$${level}_eco.toml --record --out $(SIGNOFF_DIR)/$${level}_eco \
	    || failed="$$failed signoff-$${level}_eco"; \
	done; \
	$(MAKE) eco_checks THREADS=$(THREADS) || failed="$$failed eco_checks"; \
	if [ -n "$$failed" ]; then echo "FAIL eco-signoff:$$failed"; exit 1; fi; \
	echo "PASS eco-signoff"

eco_checks:
	@failed=""; \
	$(call own_checks,$(ECO_CHECK_VARS),_eco); \
	for check in $(ECO_ONLY_CHECKS); do \
	  $(MAKE) $$check THREADS=$(THREADS) $(ECO_CHECK_VARS) || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL eco_checks:$$failed"; exit 1; fi; \
	echo "PASS eco_checks"

# ============================================================================
# Equivalence
# ============================================================================

# Each final layout against the patched RTL, by the project's own steps
eco-equiv: $(EAP)/6_final.odb $(ETP)/6_final.odb
	$(MAKE) equiv-dc_aperture $(ECO_CHECK_VARS)
	$(MAKE) equiv-maar_dc $(ECO_CHECK_VARS)

# ============================================================================
# Floorplan checks
# ============================================================================

# The floorplan and scan checks of each level on its ECO'd final layout, and
# its cells against the start's: a metal-only change adds, removes, moves,
# turns and resizes none
eco-check: $(EAP)/6_final.odb $(ETP)/6_final.odb
	@failed=0; \
	LEVEL=dc_aperture BUILD_DIR=$(EAP) SDC=$(APERTURE_SDC) DEF=$(EAP)/6_final.def \
	  $(call layout,tests/floorplan_check.tcl,$(EAP)/floorplan_check.log) \
	  || { tail -n 40 $(EAP)/floorplan_check.log; failed=1; }; \
	echo "--- dc_aperture, ECO"; grep -E '^(PASS|FAIL)' $(EAP)/floorplan_check.log; \
	APERTURE_LEF=$(EAP)/views/dc_aperture.lef DEF=$(ETP)/6_final.def \
	  $(call layout,tests/floorplan_check_top.tcl,$(ETP)/floorplan_check.log) \
	  || { tail -n 40 $(ETP)/floorplan_check.log; failed=1; }; \
	echo "--- maar_dc, ECO"; grep -E '^(PASS|FAIL)' $(ETP)/floorplan_check.log; \
	for level in dc_aperture maar_dc; do \
	  echo "--- $$level, cells against the start"; \
	  $(PYTHON) tests/eco_def_compare.py build/$$level/6_final.def $(ECO)/$$level/6_final.def || failed=1; \
	done; \
	exit $$failed

# ============================================================================
# Picture
# ============================================================================

.PHONY: eco-images
eco-images: doc/images/maar_dc_eco_routed.png

doc/images/maar_dc_eco_routed.png: $(ETP)/6_final.def flow/maar_dc/image.tcl
	DEF=$(ETP)/6_final.def IMAGE=$@ APERTURE_LEF=$(EAP)/views/dc_aperture.lef \
	  $(call picture,flow/maar_dc/image.tcl,$(ETP)/picture_routed.log)
