# ============================================================================
# Makefile : synthesis and layout of both levels
# ============================================================================

THREADS ?= 4
LEVEL   ?= dc_aperture

include tools/tools.mk

.DEFAULT_GOAL := all

.PHONY: all synth floorplan place cts route final gds views check check-top images clean FORCE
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
RCX_RULES     := $(PLATFORM)/rcx_patterns.rules
CELL_GDS      := $(PLATFORM)/gds/sg13g2_stdcell.gds
SRAM_GDS      := $(KIT)/sg13g2_sram/gds/RM_IHPSG13_2P_512x16_c2_bm_bist.gds
TYP_LIB       := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SRAM_TYP_LIB  := $(KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_512x16_c2_bm_bist_typ_1p20V_25C.lib
LAYER_MAP     := $(PLATFORM)/sg13g2.map

SYNTH_LIBS    := $(SLOW_LIB) $(SRAM_SLOW_LIB)
KIT_FILES     := $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) $(SYNTH_LIBS) $(RC_SCRIPT)

LAYOUT_KIT    := $(KIT_FILES) $(FAST_LIB) $(SRAM_FAST_LIB) $(RCX_RULES)

export THREADS TECH_LEF CELL_LEF SRAM_LEF SLOW_LIB FAST_LIB SRAM_SLOW_LIB SRAM_FAST_LIB RC_SCRIPT
export RCX_RULES CELL_GDS SRAM_GDS TYP_LIB SRAM_TYP_LIB LAYER_MAP

# ============================================================================
# Sources
# ============================================================================

RTL_FILES    ?= rtl/dc_pkg.sv $(filter-out rtl/dc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
APERTURE_SDC ?= constraints/dc_aperture/flow.sdc
TOP_SDC      ?= constraints/maar_dc/flow.sdc

# The partition's synthesis reads constraints of its own, since its logic
# drives the outputs' port buffers and not the top's wiring behind them
APERTURE_SYNTH_SDC ?= constraints/dc_aperture/synth.sdc

# Each mode file sources the level's shared constraints, so a stamp holds
# every SDC file of the level, not only the one that the step reads.
AP_SDC_FILES := $(sort $(wildcard constraints/dc_aperture/*.sdc))

AP := build/dc_aperture
TP := build/maar_dc

# ============================================================================
# Inputs of the own checks
# ============================================================================

# The own checks read the final layouts, the partition's views and the RTL,
# model and testbench named here, by default this release's. The layout
# rules keep to AP and TP whatever these are set to, so a check on another
# layout can only start the rule that writes that layout's final database.
FINAL_AP       ?= $(AP)
FINAL_TP       ?= $(TP)
FINAL_AP_VIEWS ?= $(FINAL_AP)/views
SRC            ?= .

SRC_RTL       := $(patsubst ./%,%,$(SRC)/rtl)
SRC_RTL_FILES := $(SRC_RTL)/dc_pkg.sv $(filter-out $(SRC_RTL)/dc_pkg.sv,$(sort $(wildcard $(SRC_RTL)/*.sv)))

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

all: views-dc_aperture gds-maar_dc check check-top

synth:     synth-$(LEVEL)
floorplan: floorplan-$(LEVEL)
place:     place-$(LEVEL)
cts:       cts-$(LEVEL)
route:     route-$(LEVEL)
final:     eco-$(LEVEL)
gds:       gds-$(LEVEL)
views:     views-$(LEVEL)

# ============================================================================
# Partition
# ============================================================================

AP_FLOW := flow/lib/setup.tcl flow/lib/scan.tcl flow/dc_aperture/setup.tcl
AP_LATE := $(AP_FLOW) flow/lib/corners.tcl

# Detailed routing runs on its own pinned thread count
ROUTE_THREADS := 8

# Scripts that the ECO step sources on the routed design, in order
ECO_SCRIPTS ?= flow/dc_aperture/eco_sync_hold.tcl

.PHONY: synth-dc_aperture floorplan-dc_aperture place-dc_aperture cts-dc_aperture
.PHONY: route-dc_aperture eco-dc_aperture gds-dc_aperture views-dc_aperture
synth-dc_aperture:     $(AP)/synth/dc_aperture.v
floorplan-dc_aperture: $(AP)/2_floorplan.odb
place-dc_aperture:     $(AP)/3_place.odb
cts-dc_aperture:       $(AP)/4_cts.odb
route-dc_aperture:     $(AP)/5_route.odb
eco-dc_aperture:       $(AP)/6_final.odb
gds-dc_aperture:       $(AP)/6_final.gds
views-dc_aperture:     $(AP)/views/dc_aperture.lib.sha

$(AP)/synth/inputs.sha: FORCE
	$(call stamp,$(RTL_FILES) $(AP_SDC_FILES) tools/synth.tcl,$(KIT_FILES))

$(AP)/synth/dc_aperture.v: $(AP)/synth/inputs.sha
	$(call synthesize,dc_aperture,$(@D),$(RTL_FILES),$(APERTURE_SYNTH_SDC),)

# The outline follows from the top's cell area as well, so the top's
# synthesis comes first.
$(AP)/floorplan.sha: FORCE $(AP)/synth/dc_aperture.v $(TP)/synth/maar_dc.v
	$(call stamp,$(AP)/synth/dc_aperture.v $(TP)/synth/maar_dc.area.rpt $(AP_SDC_FILES) $(AP_FLOW) \
	  flow/dc_aperture/floorplan.tcl flow/dc_aperture/pdn.tcl,$(KIT_FILES))

$(AP)/2_floorplan.odb: $(AP)/floorplan.sha $(AP)/synth/dc_aperture.v
	LEVEL=dc_aperture BUILD_DIR=$(AP) SDC=$(APERTURE_SDC) NETLIST=$(AP)/synth/dc_aperture.v \
	  TOP_AREA=$(TP)/synth/maar_dc.area.rpt $(call layout,flow/dc_aperture/floorplan.tcl,$(AP)/2_floorplan.log)

$(AP)/place.sha: FORCE $(AP)/2_floorplan.odb
	$(call stamp,$(AP)/2_floorplan.odb $(AP_SDC_FILES) $(AP_FLOW) flow/lib/spares.tcl flow/dc_aperture/place.tcl,$(KIT_FILES))

$(AP)/3_place.odb: $(AP)/place.sha $(AP)/2_floorplan.odb
	LEVEL=dc_aperture BUILD_DIR=$(AP) SDC=$(APERTURE_SDC) \
	  $(call layout,flow/dc_aperture/place.tcl,$(AP)/3_place.log)

$(AP)/cts.sha: FORCE $(AP)/3_place.odb
	$(call stamp,$(AP)/3_place.odb $(AP_SDC_FILES) $(AP_LATE) flow/dc_aperture/clock.tcl,$(LAYOUT_KIT))

$(AP)/4_cts.odb: $(AP)/cts.sha $(AP)/3_place.odb
	LEVEL=dc_aperture BUILD_DIR=$(AP) SDC=$(APERTURE_SDC) \
	  $(call layout,flow/dc_aperture/clock.tcl,$(AP)/4_cts.log)

# Routing and the ECO time the functional mode, whose bounds between the core
# and ring clocks count from the port budgets and not from either tree. Hold
# between the trees in shift is repaired with the flow's constraints first.
ROUTE_SDC := constraints/dc_aperture/func.sdc

$(AP)/route.sha: FORCE $(AP)/4_cts.odb
	$(call stamp,$(AP)/4_cts.odb $(AP_SDC_FILES) $(AP_LATE) flow/lib/routed.tcl flow/dc_aperture/route.tcl,$(LAYOUT_KIT) $(ROUTE_SDC))

$(AP)/5_route.odb: $(AP)/route.sha $(AP)/4_cts.odb
	rm -f $(AP)/5_route.stop
	LEVEL=dc_aperture BUILD_DIR=$(AP) SDC=$(ROUTE_SDC) \
	  $(call layout_threads,flow/dc_aperture/route.tcl,$(AP)/5_route.log,$(ROUTE_THREADS))

$(AP)/eco.sha: FORCE $(AP)/5_route.odb
	$(call stamp,$(AP)/5_route.odb $(AP_SDC_FILES) $(AP_LATE) flow/lib/routed.tcl flow/dc_aperture/eco.tcl $(ECO_SCRIPTS),$(LAYOUT_KIT) $(ROUTE_SDC))

$(AP)/6_final.odb: $(AP)/eco.sha $(AP)/5_route.odb
	LEVEL=dc_aperture BUILD_DIR=$(AP) SDC=$(ROUTE_SDC) \
	  ECO_BASE=5_route ECO_OUT=6_final ECO_SCRIPTS="$(ECO_SCRIPTS)" \
	  $(call layout_threads,flow/dc_aperture/eco.tcl,$(AP)/6_final.log,$(ROUTE_THREADS))

$(AP)/6_final.gds: $(AP)/6_final.odb flow/lib/stream.py
	DEF=$(AP)/6_final.def GDS=$@ TOP=dc_aperture \
	  $(call stream,flow/lib/stream.py,$(AP)/6_final.gds.log)

# Each corner's timing view is written in a session of its own, since a
# session with several corners gives every view the slow clock-to-output.
AP_VIEWS := $(AP)/views

$(AP_VIEWS)/dc_aperture.lib.sha: $(AP)/6_final.odb $(AP)/6_final.gds flow/dc_aperture/views.tcl \
                                 constraints/dc_aperture/views.sdc $(AP_SDC_FILES)
	@mkdir -p $(AP_VIEWS)
	cp $(AP)/6_final.gds $(AP_VIEWS)/dc_aperture.gds
	for corner in slow typ fast; do \
	  LEVEL=dc_aperture BUILD_DIR=$(AP) SDC=constraints/dc_aperture/views.sdc VIEW_CORNER=$$corner \
	    $(call layout,flow/dc_aperture/views.tcl,$(AP_VIEWS)/views_$$corner.log) || exit 1; \
	done
	sha256sum $(AP_VIEWS)/dc_aperture* > $@

# ============================================================================
# Top
# ============================================================================

# The combiner's pair sums keep their borders, so that each is placed beside
# the two partitions that it adds.
TOP_KEEP := dc_pair_sum

.PHONY: synth-maar_dc
synth-maar_dc: $(TP)/synth/maar_dc.v

$(TP)/synth/inputs.sha: FORCE
	$(call stamp,$(RTL_FILES) $(TOP_SDC) tools/synth.tcl,$(KIT_FILES) $(TOP_KEEP))

$(TP)/synth/maar_dc.v: $(TP)/synth/inputs.sha
	$(call synthesize,maar_dc,$(@D),$(RTL_FILES),$(TOP_SDC),dc_aperture,$(TOP_KEEP))

include flow/maar_dc/maar_dc.mk
include flow/handoff.mk

# ============================================================================
# Checks and pictures
# ============================================================================

# Each level's floorplan check runs on the placed layout that detailed
# routing takes, with its tree and repairs, and on the final one, and fails
# if either fails.
check: $(AP)/4_cts.odb $(AP)/6_final.odb
	@failed=0; \
	for stage in 4_cts 6_final; do \
	  LEVEL=dc_aperture BUILD_DIR=$(AP) SDC=$(APERTURE_SDC) DEF=$(AP)/$$stage.def \
	    $(call layout,tests/floorplan_check.tcl,$(AP)/floorplan_check_$$stage.log) \
	    || { tail -n 40 $(AP)/floorplan_check_$$stage.log; failed=1; }; \
	  echo "--- dc_aperture, $$stage"; grep -E '^(PASS|FAIL)' $(AP)/floorplan_check_$$stage.log; \
	done; \
	exit $$failed

check-top: $(TP)/5_1_grt.odb $(TP)/6_final.odb
	@failed=0; \
	for stage in 5_1_grt 6_final; do \
	  APERTURE_LEF=$(APERTURE_LEF) DEF=$(TP)/$$stage.def \
	    $(call layout,tests/floorplan_check_top.tcl,$(TP)/floorplan_check_$$stage.log) \
	    || { tail -n 40 $(TP)/floorplan_check_$$stage.log; failed=1; }; \
	  echo "--- maar_dc, $$stage"; grep -E '^(PASS|FAIL)' $(TP)/floorplan_check_$$stage.log; \
	done; \
	exit $$failed

# ============================================================================
# Spare cells
# ============================================================================

# The spare check reads each final layout as it stands, so it never starts a
# layout step, and prints one line an item and one a group with used
# spares. A missing layout fails it. SPARES_USED=any admits used spares, as
# on an ECO'd layout.
SPARE_DIR   = $(PROBES)/spare_check
SPARES_USED ?= none

.PHONY: spare_check spare_check_bad
spare_check:
	@mkdir -p $(SPARE_DIR)
	@failed=0; \
	for level in dc_aperture maar_dc; do \
	  case $$level in \
	    dc_aperture) def=$(FINAL_AP)/6_final.def; views="" ;; \
	    maar_dc)     def=$(FINAL_TP)/6_final.def; views=$(FINAL_AP_VIEWS)/dc_aperture.lef ;; \
	  esac; \
	  log=$(SPARE_DIR)/$$level.log; \
	  echo "--- $$level, $$def"; \
	  SPARES_USED=$(SPARES_USED) APERTURE_LEF=$$views DEF=$$def $(call layout,tests/spare_check.tcl,$$log) || failed=1; \
	  grep -E '^(SPARES|NOTE|PASS|FAIL)' $$log; \
	  grep -q -E '^(PASS|FAIL) spare_check' $$log || { echo "FAIL spare_check $$level: no result, see $$log"; failed=1; }; \
	done; \
	exit $$failed

# The check must fail on a copy of the partition's final layout that lacks
# one group, and for the reach of the kinds alone
spare_check_bad:
	@mkdir -p $(SPARE_DIR)
	@rm -f $(SPARE_DIR)/dropped.def $(SPARE_DIR)/dropped.log
	@test -f $(FINAL_AP)/6_final.def || { echo "FAIL $@: no final layout $(FINAL_AP)/6_final.def"; exit 1; }
	@DEF=$(FINAL_AP)/6_final.def DROPPED_DEF=$(SPARE_DIR)/dropped.def \
	  $(call layout,tests/spare_drop.tcl,$(SPARE_DIR)/spare_drop.log) \
	  || { echo "FAIL $@: no copy without a group, see $(SPARE_DIR)/spare_drop.log"; exit 1; }
	@grep -E '^Removed' $(SPARE_DIR)/spare_drop.log
	@rc=0; \
	SPARES_USED=$(SPARES_USED) DEF=$(SPARE_DIR)/dropped.def $(call layout,tests/spare_check.tcl,$(SPARE_DIR)/dropped.log) || rc=$$?; \
	grep -E '^(PASS|FAIL)' $(SPARE_DIR)/dropped.log | sed 's/^/  /'; \
	others=$$(grep -E '^FAIL ' $(SPARE_DIR)/dropped.log | grep -v -E '^FAIL (reach_[a-z]+|spare_check):' | wc -l); \
	if [ $$rc -ne 0 ] && grep -q '^FAIL reach_' $(SPARE_DIR)/dropped.log && [ $$others -eq 0 ]; then \
	  echo "PASS $@: the check fails on the reach alone, exit $$rc"; \
	else \
	  echo "FAIL $@: exit $$rc, reach failures $$(grep -c '^FAIL reach_' $(SPARE_DIR)/dropped.log), other failures $$others"; \
	  exit 1; \
	fi

# ============================================================================
# File lists
# ============================================================================

# The lists in the tree name rtl/, model/ and tb/ files. With SRC set to
# another folder, every list is rewritten into LISTS with those paths below
# SRC, and the RTL checks read the rewritten ones. The bench's list comes
# from SRC as well, and a whole-design list also takes every RTL file that
# SRC adds to the tree's.
LISTS      ?= build/lists
LIST_FILES := tb/files.f $(sort $(wildcard tests/*/*.f))
NEW_RTL     = $(filter-out $(notdir $(wildcard rtl/*.sv)),$(notdir $(SRC_RTL_FILES)))

# $(call src_list,LIST): the list that a check reads for the tree's LIST
src_list = $(if $(filter .,$(SRC)),$(1),$(LISTS)/$(1))

.PHONY: file_lists
file_lists:
ifneq ($(SRC),.)
	@test -d $(SRC)/rtl -a -d $(SRC)/model -a -f $(SRC)/tb/files.f \
	  || { echo "FAIL $@: no rtl, model and tb below $(SRC)"; exit 1; }
	@for list in $(LIST_FILES); do \
	  source=$$list; \
	  case $$list in tb/*) source=$(SRC)/$$list;; esac; \
	  extra=""; \
	  for file in $(NEW_RTL); do grep -q "^rtl/$$file$$" $$source || extra="$$extra $$file"; done; \
	  mkdir -p $(LISTS)/$$(dirname $$list); \
	  { echo "// Written by make from $$source for the sources below $(SRC)"; \
	    awk -v src=$(SRC) -v lists=$(LISTS) -v extra="$$extra" \
	      '/^(rtl|model|tb)\// { print src "/" $$0; \
	                            if ($$0 == "rtl/maar_dc.sv") { n = split(extra, files, " "); \
	                              for (i = 1; i <= n; i++) print src "/rtl/" files[i] } ; next } \
	       /^-f / { print "-f " lists "/" $$2; next } \
	       { print }' $$source; } > $(LISTS)/$$list || exit 1; \
	done
endif

# ============================================================================
# Probes on the RTL
# ============================================================================

PROBES ?= build/tests

# The loop latency probe reads the RTL of LATENCY_RTL, so that the same runs
# time a patched copy (make latency LATENCY_RTL=build/eco/src/rtl). Each loop
# prints one line. Two runs then lengthen the delay loop in the bench, the
# first at the fine offset and the selector, the second at the selector
# alone, and each must fail with its count.
LATENCY_RTL     ?= $(patsubst ./%,%,$(SRC)/rtl)
LATENCY_DIR     := $(PROBES)/latency/$(subst /,_,$(patsubst %/,%,$(LATENCY_RTL)))
LATENCY_SOURCES := $(LATENCY_RTL)/dc_pkg.sv \
                   $(filter-out $(LATENCY_RTL)/dc_pkg.sv,$(sort $(wildcard $(LATENCY_RTL)/*.sv)))
LATENCY_LATE    := 5
LATENCY_TIMEOUT ?= 600

.PHONY: latency reset_x
latency:
	@test -f $(LATENCY_RTL)/dc_pkg.sv && test -f $(LATENCY_RTL)/maar_dc.sv \
	  || { echo "FAIL latency: no RTL in $(LATENCY_RTL)"; exit 1; }
	@mkdir -p $(LATENCY_DIR)
	@{ cat tests/latency/kit.f; printf '%s\n' $(LATENCY_SOURCES) tests/latency/dc_latency_tb.sv; } \
	  > $(LATENCY_DIR)/files.f
	@echo "--- loop latency of $(LATENCY_RTL)"
	@failed=0; \
	for run in shared delay_0 delay_1 delay_2 delay_3; do \
	  case $$run in \
	    shared) args="+loop=shared" ;; \
	    *)      args="+loop=delay +aperture=$${run#delay_}" ;; \
	  esac; \
	  log=$(LATENCY_DIR)/$$run.log; \
	  rm -f $$log; \
	  rc=0; \
	  timeout $(LATENCY_TIMEOUT) $(call probe,$(LATENCY_DIR)/files.f,dc_latency_tb,$$log,$$args) || rc=$$?; \
	  line="$$(grep -E '^(PASS|FAIL) ' $$log 2>/dev/null | tail -n 1)"; \
	  if [ $$rc -eq 0 ] && [ "$${line%% *}" = PASS ]; then \
	    echo "$$line"; \
	  else \
	    echo "$${line:-FAIL $$run: no result}, exit $$rc, see $$log"; \
	    failed=1; \
	  fi; \
	done; \
	for run in late_both late_selector; do \
	  case $$run in \
	    late_both) late="+late_fine=$(LATENCY_LATE) +late_selector=$(LATENCY_LATE)" ;; \
	    *)         late="+late_selector=$(LATENCY_LATE)" ;; \
	  esac; \
	  log=$(LATENCY_DIR)/$$run.log; \
	  rm -f $$log; \
	  rc=0; \
	  timeout $(LATENCY_TIMEOUT) $(call probe,$(LATENCY_DIR)/files.f,dc_latency_tb,$$log,+loop=delay +aperture=0 $$late) \
	    || rc=$$?; \
	  line="$$(grep -E '^FAIL delay loop, aperture 0: [0-9]+ cycles, limit' $$log 2>/dev/null | tail -n 1)"; \
	  if [ $$rc -ne 0 ] && [ $$rc -ne 124 ] && [ -n "$$line" ]; then \
	    echo "PASS lengthened delay loop ($$late) caught: $$line"; \
	  else \
	    echo "FAIL lengthened delay loop ($$late) not caught: exit $$rc, see $$log"; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed

reset_x: file_lists
	mkdir -p $(PROBES)
	$(call probe,$(call src_list,tests/reset_x/files.f),dc_reset_x_tb,$(PROBES)/reset_x.log) \
	  || { tail -n 8 $(PROBES)/reset_x.log; exit 1; }
	@grep -E '^RESET X' $(PROBES)/reset_x.log

# ============================================================================
# Reset sweep and alignment seeds
# ============================================================================

# A pass is ORDER:START:STEP. ORDER is how the resets come at power-up
# (together, core first or ring first), START seeds the random start state
# and STEP takes every STEP-th point of the sweep. The pass with both
# resets together takes every point.
BENCH_FILES  ?= $(call src_list,tb/files.f)
SWEEP_PASSES ?= together:1:1 core:2:7 ring:3:7

.PHONY: reset_sweep
reset_sweep: file_lists
	mkdir -p $(PROBES)
	@failed=0; \
	for pass in $(SWEEP_PASSES); do \
	  order=$${pass%%:*}; rest=$${pass#*:}; start=$${rest%%:*}; step=$${rest#*:}; \
	  log=$(PROBES)/reset_sweep_$$order.log; \
	  rm -f $$log; \
	  rc=0; \
	  $(call probe,$(BENCH_FILES),maar_dc_tb,$$log,$(call random_start,$$start,maar_dc) \
	    +test=reset_sweep +start=$$order +sweep_step=$$step) || rc=$$?; \
	  if [ $$rc -eq 0 ] && [ "$$(tail -n 1 $$log 2>/dev/null)" = "BENCH PASS" ] \
	     && ! grep -q -E '^(ERROR|BENCH FAIL)' $$log; then \
	    echo "PASS reset_sweep $$order: $$(grep -o 'sweep points [0-9].*' $$log)"; \
	  else \
	    echo "FAIL reset_sweep $$order: exit $$rc, $$(grep -m 1 -E '^ERROR' $$log 2>/dev/null | cut -c 1-160), see $$log"; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed

# The alignment runs over their seeds, one line a seed
REF_TESTS ?= ref_offset ref_fade ref_late slow_tx fast_tx
REF_SEEDS ?= 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20 21 22 23 24

.PHONY: ref_seeds
ref_seeds: file_lists
	mkdir -p $(PROBES)/ref_seeds
	@failed=0; \
	if [ $$(echo $(REF_SEEDS) | wc -w) -lt 20 ]; then echo "FAIL ref_seeds: fewer than 20 seeds"; failed=1; fi; \
	for test in $(REF_TESTS); do \
	  for seed in $(REF_SEEDS); do \
	    log=$(PROBES)/ref_seeds/$${test}_$$seed.log; \
	    rm -f $$log; \
	    rc=0; \
	    $(call probe,$(BENCH_FILES),maar_dc_tb,$$log,+test=$$test +seed=$$seed) || rc=$$?; \
	    if [ $$rc -eq 0 ] && [ "$$(tail -n 1 $$log 2>/dev/null)" = "BENCH PASS" ] \
	       && ! grep -q -E '^(ERROR|BENCH FAIL)' $$log; then \
	      echo "PASS $$test seed $$seed: $$(grep -o 'decision errors [0-9]*' $$log | tail -n 1)"; \
	    else \
	      echo "FAIL $$test seed $$seed: exit $$rc, $$(grep -m 1 -E '^ERROR' $$log 2>/dev/null | cut -c 1-160)"; \
	      failed=1; \
	    fi; \
	  done; \
	done; \
	exit $$failed


# The combiner and slot slicer against a per-lane computation of the lane
# levels and the slicer over random partition outputs with at most two
# on-time lanes a cycle, then once with a third, which must fail
SLOT_SEEDS ?= 1 2 3

.PHONY: slicer_slots
slicer_slots: file_lists
	mkdir -p $(PROBES)/slicer
	@failed=0; \
	for seed in $(SLOT_SEEDS); do \
	  log=$(PROBES)/slicer/slots_$$seed.log; \
	  rc=0; \
	  $(call probe,$(call src_list,tests/slicer/files.f),dc_slicer_tb,$$log,+seed=$$seed +cycles=400000) || rc=$$?; \
	  if [ $$rc -eq 0 ] && grep -q '^SLOTS PASS' $$log; then \
	    echo "PASS slicer_slots seed $$seed: $$(grep '^SLOTS compared' $$log | cut -c 7-)"; \
	  else \
	    echo "FAIL slicer_slots seed $$seed: exit $$rc, $$(grep -m 1 -E '^(FAIL|ERROR)' $$log)"; \
	    failed=1; \
	  fi; \
	done; \
	log=$(PROBES)/slicer/slots_bad.log; \
	rc=0; \
	$(call probe,$(call src_list,tests/slicer/files.f),dc_slicer_tb,$$log,+seed=1 +cycles=20000 +bad=1) || rc=$$?; \
	if [ $$rc -ne 0 ] && grep -q 'on-time lanes in one cycle' $$log; then \
	  echo "PASS slicer_slots bad input: exit $$rc, $$(grep -m 1 'on-time lanes' $$log | cut -c 1-100)"; \
	else \
	  echo "FAIL slicer_slots bad input: exit $$rc, the third on-time lane went unseen"; \
	  failed=1; \
	fi; \
	exit $$failed

# Design review runs over their seeds, one line a run, then the reciprocal
# sweeps, and the sweeps again with a wrong entry in the model's level
# reciprocal table (RECIP_BAD_ENTRY), which must fail
REVIEW_TESTS ?= unequal_amplitudes fade_step join_leave weak_slow_tx weak_fast_tx weight_probe \
                noisy_join early_join early_ref_fade zero_weight leave_return
REVIEW_SEEDS ?= 1 2 3
RECIP_BAD_ENTRY ?= 100

# The review runs probe inside the design, which the judged bench may not, so
# their tests and probes build only with this file list
REVIEW_FILES ?= $(call src_list,tests/review/files.f)

.PHONY: review_runs
review_runs: file_lists
	mkdir -p $(PROBES)/review
	@failed=0; \
	for test in $(REVIEW_TESTS); do \
	  for seed in $(REVIEW_SEEDS); do \
	    log=$(PROBES)/review/$${test}_$$seed.log; \
	    rm -f $$log; \
	    rc=0; \
	    $(call probe,$(REVIEW_FILES),maar_dc_tb,$$log,+test=$$test +seed=$$seed) || rc=$$?; \
	    figures="$$(grep -E '^FIGURE' $$log 2>/dev/null | grep -v -E 'FIGURE (cycles|weight_rule|empty_sum|weight_sum)' | cut -c 8- | paste -s -d ',' -)"; \
	    if [ $$rc -eq 0 ] && [ "$$(tail -n 1 $$log 2>/dev/null)" = "BENCH PASS" ] \
	       && ! grep -q -E '^(ERROR|BENCH FAIL)' $$log; then \
	      echo "PASS $$test seed $$seed: $$(grep -o 'decision errors [0-9]*' $$log | tail -n 1), $$figures"; \
	    else \
	      echo "FAIL $$test seed $$seed: exit $$rc, $$(grep -m 1 -E '^ERROR' $$log 2>/dev/null | cut -c 1-160), $$figures"; \
	      failed=1; \
	    fi; \
	  done; \
	done; \
	log=$(PROBES)/review/recip.log; \
	rc=0; \
	$(call probe,$(call src_list,tests/recip/files.f),dc_recip_tb,$$log) || rc=$$?; \
	if [ $$rc -eq 0 ] && grep -q '^RECIP PASS' $$log; then \
	  echo "PASS recip: $$(grep '^RECIP largest' $$log | cut -c 7- | paste -s -d ',' -)"; \
	else \
	  echo "FAIL recip: exit $$rc, $$(grep -m 1 -E '^(FAIL|RECIP FAIL)' $$log 2>/dev/null)"; \
	  failed=1; \
	fi; \
	log=$(PROBES)/review/recip_bad_entry.log; \
	rc=0; \
	$(call probe,$(call src_list,tests/recip/files.f),dc_recip_tb,$$log,+corrupt_entry=$(RECIP_BAD_ENTRY)) || rc=$$?; \
	if grep -q '^RECIP FAIL' $$log && grep -q '^FAIL entry $(RECIP_BAD_ENTRY):' $$log; then \
	  echo "PASS recip with entry $(RECIP_BAD_ENTRY) wrong: exit $$rc, $$(grep -m 1 '^FAIL entry' $$log)"; \
	else \
	  echo "FAIL recip with entry $(RECIP_BAD_ENTRY) wrong: exit $$rc, the wrong entry went unseen, see $$log"; \
	  failed=1; \
	fi; \
	exit $$failed


# The fifth review's runs around the judged bench. The design has no leave
# rule since release 1.4, so each rule-on run and its rule-off run are the
# same run, and the wrapper tracks the cycles that release 1.3's rule would
# have taken out. The r7 runs compare every normalized lane with its lane
# level. The judge prints one line a run. REVIEW5_ONLY names the runs to
# take, all by default.
REVIEW5_FILES ?= $(call src_list,tests/review5/files.f)
REVIEW5_RUNS  ?= tests/review5/runs.txt
REVIEW5_DIR   := $(PROBES)/review5

.PHONY: review5_runs
review5_runs: file_lists
	mkdir -p $(REVIEW5_DIR)
	@cat $(REVIEW5_RUNS) | grep -v -E '^(#|$$)' | while read -r name rest; do \
	  if [ -n "$(REVIEW5_ONLY)" ] && ! echo " $(REVIEW5_ONLY) " | grep -q " $$name "; then continue; fi; \
	  seeds=$$(echo "$$rest" | grep -o -E '^([0-9]+ +)+'); \
	  test=$$(echo "$$rest" | sed -E 's/^([0-9]+ +)+//' | cut -d ' ' -f 1); \
	  args=$$(echo "$$rest" | sed -E 's/^([0-9]+ +)+//' | cut -s -d ' ' -f 2- | sed -E 's/^ +//'); \
	  for seed in $$seeds; do \
	    log=$(REVIEW5_DIR)/$${name}_$$seed.log; \
	    rm -f $$log; \
	    rc=0; \
	    $(call probe,$(REVIEW5_FILES),dc_review5_tb,$$log,+test=$$test +seed=$$seed +case=$$name $$args) || rc=$$?; \
	    echo "exit $$rc" >> $$log; \
	  done; \
	done
	@python3 tests/review5/judge.py $(REVIEW5_DIR) $(REVIEW5_ONLY)

# Status-bit runs: the edge-by-edge probe run over its seeds, the faded
# joined aperture over the same seeds and once with each force of
# FADED_FAULTS, which must fail with its own message, and the forced third
# on-time lane among the fifth review's runs. The survivor faults of release
# 1.3 patched the join rule and are retired (tests/faults.mk).
STATUS_SEEDS ?= 1 2 3
FADED_FAULTS ?= late_cut faded_in_sum level_kept

# message that a forced faded_status run must print
FADED_EXPECT = case $$fault in \
                 late_cut)     expect='weight cut to [0-9]+ not on the port at the edge after the run' ;; \
                 faded_in_sum) expect='in_sum 1 held_out [01] at the edge after its amplitude register fell to [0-9]+, below AMP_MIN' ;; \
                 level_kept)   expect='wsmp_amplitude [0-9]+, expected 0 from amplitude register' ;; \
                 *)            expect='' ;; \
               esac

.PHONY: status_runs
status_runs: file_lists
	mkdir -p $(PROBES)/status
	@failed=0; \
	for seed in $(STATUS_SEEDS); do \
	  log=$(PROBES)/status/status_edges_$$seed.log; \
	  rc=0; \
	  $(call probe,$(REVIEW_FILES),maar_dc_tb,$$log,+test=status_edges +seed=$$seed) || rc=$$?; \
	  if [ $$rc -eq 0 ] && [ "$$(tail -n 1 $$log 2>/dev/null)" = "BENCH PASS" ] \
	     && ! grep -q -E '^(ERROR|BENCH FAIL)' $$log; then \
	    echo "PASS status_edges seed $$seed"; \
	  else \
	    echo "FAIL status_edges seed $$seed: exit $$rc, $$(grep -m 1 -E '^ERROR' $$log 2>/dev/null | cut -c 1-160)"; \
	    failed=1; \
	  fi; \
	done; \
	for seed in $(STATUS_SEEDS); do \
	  log=$(PROBES)/status/faded_status_$$seed.log; \
	  rm -f $$log; \
	  rc=0; \
	  $(call probe,$(REVIEW_FILES),maar_dc_tb,$$log,+test=faded_status +seed=$$seed) || rc=$$?; \
	  figures="$$(grep -E '^FIGURE (cut_cycle|floor_cycle|back_cycle|weight_cuts)' $$log 2>/dev/null | cut -c 8- | paste -s -d ',' -)"; \
	  if [ $$rc -eq 0 ] && [ "$$(tail -n 1 $$log 2>/dev/null)" = "BENCH PASS" ] \
	     && ! grep -q -E '^(ERROR|BENCH FAIL)' $$log; then \
	    echo "PASS faded_status seed $$seed: $$(grep -o 'decision errors [0-9]*' $$log | tail -n 1), $$figures"; \
	  else \
	    echo "FAIL faded_status seed $$seed: exit $$rc, $$(grep -m 1 -E '^ERROR' $$log 2>/dev/null | cut -c 1-160), $$figures"; \
	    failed=1; \
	  fi; \
	done; \
	for fault in $(FADED_FAULTS); do \
	  $(FADED_EXPECT); \
	  log=$(PROBES)/status/faded_status_$$fault.log; \
	  rm -f $$log; \
	  rc=0; \
	  $(call probe,$(REVIEW_FILES),maar_dc_tb,$$log,+test=faded_status +seed=1 +fault=$$fault) || rc=$$?; \
	  if [ -n "$$expect" ] && grep -q -E "^ERROR .*$$expect" $$log 2>/dev/null && grep -q '^BENCH FAIL' $$log; then \
	    echo "PASS faded_status with $$fault caught: $$(grep -m 1 -E "^ERROR .*$$expect" $$log | cut -c 1-160)"; \
	  else \
	    echo "FAIL faded_status with $$fault not caught: exit $$rc, see $$log"; \
	    failed=1; \
	  fi; \
	done; \
	$(MAKE) --no-print-directory review5_runs REVIEW5_ONLY=third_lane PROBES=$(PROBES)/status || failed=1; \
	exit $$failed

# Runs of the review of the level normalization over their seeds, one line
# a run. Each check is then run once with a force on the design, as
# TEST:FAULT, and passes only where the run fails with that check's own
# message (REVIEW8_EXPECT).
REVIEW8_TESTS  ?= deep_fade_one deep_fade_all step_one step_all weak_reference_6db weak_reference_12db \
                  long_fade empty_handover
REVIEW8_SEEDS  ?= 1 2 3
REVIEW8_FAULTS ?= deep_fade_one:gain_kick deep_fade_all:stuck_estimate step_one:gain_kick \
                  weak_reference_6db:no_gain_load long_fade:integrator_off empty_handover:decided_empty
REVIEW8_DIR    := $(PROBES)/review8

# messages that a forced run must print, one list a fault, patterns split by ';'
REVIEW8_EXPECT = case $$test:$$fault in \
                   deep_fade_one:gain_kick)          expect='decision errors and [0-9]+ lost alignments after the return' ;; \
                   deep_fade_all:stuck_estimate)     expect='estimate [0-9.]+, not back to' ;; \
                   step_one:gain_kick)               expect='lost alignments after the -6 dB step' ;; \
                   weak_reference_6db:no_gain_load)  expect='cycles of the amplitude load after the restart' ;; \
                   long_fade:integrator_off)         expect='decisions (not aligned again|aligned again [0-9]+ cycles) after the return' ;; \
                   empty_handover:decided_empty)     expect='earlier: combiner lanes empty;earlier: dec_valid;earlier: gain moved' ;; \
                   *)                                expect='' ;; \
                 esac

.PHONY: review8_runs
review8_runs: file_lists
	mkdir -p $(REVIEW8_DIR)
	@failed=0; \
	for test in $(REVIEW8_TESTS); do \
	  for seed in $(REVIEW8_SEEDS); do \
	    log=$(REVIEW8_DIR)/$${test}_$$seed.log; \
	    rm -f $$log; \
	    rc=0; \
	    $(call probe,$(REVIEW_FILES),maar_dc_tb,$$log,+test=$$test +seed=$$seed) || rc=$$?; \
	    figures="$$(grep -E '^FIGURE' $$log 2>/dev/null | grep -v -E 'FIGURE (cycles|weight_rule|empty_sum|weight_sum)' | cut -c 8- | paste -s -d ',' -)"; \
	    if [ $$rc -eq 0 ] && [ "$$(tail -n 1 $$log 2>/dev/null)" = "BENCH PASS" ] \
	       && ! grep -q -E '^(ERROR|BENCH FAIL)' $$log; then \
	      echo "PASS $$test seed $$seed: $$(grep -o 'decision errors [0-9]*' $$log | tail -n 1), $$figures"; \
	    else \
	      echo "FAIL $$test seed $$seed: exit $$rc, $$(grep -m 1 -E '^ERROR' $$log 2>/dev/null | cut -c 1-160), $$figures"; \
	      failed=1; \
	    fi; \
	  done; \
	done; \
	for item in $(REVIEW8_FAULTS); do \
	  test=$${item%%:*}; fault=$${item#*:}; \
	  $(REVIEW8_EXPECT); \
	  log=$(REVIEW8_DIR)/$${test}_$$fault.log; \
	  rm -f $$log; \
	  rc=0; \
	  $(call probe,$(REVIEW_FILES),maar_dc_tb,$$log,+test=$$test +seed=1 +fault=$$fault) || rc=$$?; \
	  missing=""; \
	  if [ -z "$$expect" ]; then missing="no expected message"; fi; \
	  oldifs=$$IFS; IFS=';'; \
	  for pattern in $$expect; do \
	    grep -q -E "^ERROR .*$$pattern" $$log 2>/dev/null || missing="$$missing '$$pattern'"; \
	  done; \
	  IFS=$$oldifs; \
	  if [ -z "$$missing" ] && grep -q '^BENCH FAIL' $$log; then \
	    echo "PASS $$test with $$fault caught: $$(grep -m 1 -E "^ERROR .*($$(echo "$$expect" | tr ';' '|'))" $$log | cut -c 1-160)"; \
	  else \
	    echo "FAIL $$test with $$fault not caught: exit $$rc, missing$$missing, see $$log"; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed

# ============================================================================
# Area of the changed units
# ============================================================================

# Each unit that release 1.4 changed is synthesized alone, from the tree and
# from UNIT_AREA_BASE, a folder whose rtl/ holds release 1.3's sources
# (build/eco/src after make eco-src in a checkout of commit ae7a644), and
# one line a unit gives both cell areas. Ports that a unit lacks make the
# partition's constraints warn, and leave its clock in place.
UNIT_AREA_UNITS ?= dc_farrow dc_weighting dc_power_estimator dc_combiner dc_pam4_slicer
UNIT_AREA_BASE  ?=
UNIT_AREA_DIR   := build/unit_area

.PHONY: unit_area
unit_area:
	@test -n "$(UNIT_AREA_BASE)" -a -f "$(UNIT_AREA_BASE)/rtl/dc_pkg.sv" \
	  || { echo "FAIL unit_area: UNIT_AREA_BASE names no folder with rtl/dc_pkg.sv"; exit 1; }
	@failed=0; \
	for unit in $(UNIT_AREA_UNITS); do \
	  for side in base tree; do \
	    case $$side in base) root=$(UNIT_AREA_BASE);; tree) root=.;; esac; \
	    out=$(UNIT_AREA_DIR)/$$side/$$unit; mkdir -p $$out; \
	    files="$$root/rtl/dc_pkg.sv $$(ls $$root/rtl/*.sv | grep -v dc_pkg.sv)"; \
	    $(call synthesize,$$unit,$$out,$$files,$(APERTURE_SYNTH_SDC),) || failed=1; \
	  done; \
	  base=$$(awk '/^area/ {print $$2}' $(UNIT_AREA_DIR)/base/$$unit/$$unit.area.rpt 2>/dev/null); \
	  tree=$$(awk '/^area/ {print $$2}' $(UNIT_AREA_DIR)/tree/$$unit/$$unit.area.rpt 2>/dev/null); \
	  if [ -z "$$base" ] || [ -z "$$tree" ]; then echo "FAIL unit_area $$unit: no area report"; failed=1; continue; fi; \
	  echo "AREA $$unit: $$base um2 in release 1.3, $$tree um2 now"; \
	done; \
	exit $$failed

include tests/netsim.mk
include tests/power.mk
include tests/antenna.mk
include tests/faults.mk
include tests/findings.mk
include tests/wide_space.mk

images: doc/images/dc_aperture_placed.png

doc/images/dc_aperture_placed.png: $(AP)/3_place.def flow/lib/picture.tcl
	DEF=$(AP)/3_place.def IMAGE=$@ $(call picture,flow/lib/picture.tcl,$(AP)/picture.log)

clean:
	rm -rf $(AP) $(TP)/synth

# ============================================================================
# Flat timing
# ============================================================================

# Takes the final top and the partition's views as they stand, so that it
# never starts a layout step. A missing input stops the run. Each mode and
# corner is timed in a session of its own, and every one is run before the
# target fails.
FLAT         ?= build/flat
FLAT_MODES   ?= func shift mbist
FLAT_CORNERS ?= slow fast

.PHONY: flat
flat:
	mkdir -p $(FLAT)
	@failed=0; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    log=$(FLAT)/flat_$${mode}_$${corner}.log; \
	    TOP_DB=$(FINAL_TP)/6_final.odb APERTURE_VIEWS=$(FINAL_AP_VIEWS) FLAT_DIR=$(FLAT) MODE=$$mode CORNER=$$corner \
	      SDC=constraints/maar_dc/$$mode.sdc $(call layout,tests/flat_timing.tcl,$$log) || failed=1; \
	    grep -E '^(PASS|FAIL) ' $$log || { echo "FAIL $$mode $$corner: no result, see $$log"; failed=1; }; \
	  done; \
	done; \
	exit $$failed

include tools/equiv.mk

# ============================================================================
# Sign-off
# ============================================================================

# The sign-off rebuilds both levels to GDS from the sources, runs the
# sign-off command on the partition and then on the top, each into a folder
# of its own and recording its figures in runs/signoff.csv, and every own
# check on their layouts. It runs outside CI. Every step runs, and the
# target fails at the end if any of them failed.
SIGNOFF_DIR := build/signoff

SIGNOFF_CHECKS := flat scan_shift mbist_netlist mbist_defects reset_x_netlist latency reset_x slicer_slots \
                  reset_sweep ref_seeds status_runs equiv-dc_aperture equiv-maar_dc tap_sources grid \
                  strict_antenna handoff spare_check wide_space wide_space_bad

# $(call own_checks,VARIABLES,SUFFIX): every own check with VARIABLES, then
# the current density of each level's sign-off run in the folder named by the
# level and SUFFIX. Each failure is added to the shell's $failed.
own_checks = for check in $(SIGNOFF_CHECKS); do \
               $(MAKE) $$check THREADS=$(THREADS) $(1) || failed="$$failed $$check"; \
             done; \
             for level in dc_aperture maar_dc; do \
               $(MAKE) current_density LEVEL=$$level SIGNOFF_OUT=$(SIGNOFF_DIR)/$${level}$(2) $(1) \
                 || failed="$$failed current_density-$$level"; \
             done

.PHONY: signoff own_checks
signoff:
	@failed=""; \
	$(MAKE) all THREADS=$(THREADS) || failed="$$failed all"; \
	for level in dc_aperture maar_dc; do \
	  signoff run signoff/$$level.toml --record --out $(SIGNOFF_DIR)/$$level || failed="$$failed signoff-$$level"; \
	done; \
	$(call own_checks,,); \
	if [ -n "$$failed" ]; then echo "FAIL signoff:$$failed"; exit 1; fi; \
	echo "PASS signoff"

# The own checks alone, on the layouts as they stand
own_checks:
	@failed=""; \
	$(call own_checks,,); \
	if [ -n "$$failed" ]; then echo "FAIL own_checks:$$failed"; exit 1; fi; \
	echo "PASS own_checks"

# ============================================================================
# Continuous integration
# ============================================================================

.PHONY: ci
ci:
	THREADS=$(THREADS) tests/ci_checks.sh
