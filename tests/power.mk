# ============================================================================
# power.mk : grid analysis of finished sign-off runs
# ============================================================================

# Every target reads finished sign-off runs and starts none, so that a
# missing run stops it. SIGNOFF_OUT names one level's run folder, and
# AP_SIGNOFF_OUT and TOP_SIGNOFF_OUT the pair that the grid analysis reads.
# Logs go to POWER_OUT, never into a run folder.
SIGNOFF_OUT     ?= build/signoff/$(LEVEL)
AP_SIGNOFF_OUT  ?= build/signoff/dc_aperture
TOP_SIGNOFF_OUT ?= build/signoff/maar_dc
POWER_OUT       ?= build/power

DENSITY_LEFS_dc_aperture := $(CELL_LEF) $(SRAM_LEF)
DENSITY_LEFS_maar_dc     := $(CELL_LEF) $(SRAM_LEF) $(APERTURE_LEF)

.PHONY: current_density tap_sources workload_activity grid_drop leakage drop_maps grid

# $(call need_run,FOLDER): a missing run stops the target
need_run = test -f $(1)/report.json || { echo "FAIL $@: no sign-off run in $(1)"; exit 1; }

# ============================================================================
# Current density
# ============================================================================

# The second reading shares each standard cell's current over its own
# Metal1 fingers, which the first lists apart. Both run, and either fails it.
FINGER_OPEN ?= tests/power/finger_open.txt

current_density:
	@test -n "$(DENSITY_LEFS_$(LEVEL))" || { echo "LEVEL must be dc_aperture or maar_dc"; exit 1; }
	@$(call need_run,$(SIGNOFF_OUT))
	@mkdir -p $(POWER_OUT)
	@python3 -B tests/power/current_density.py $(SIGNOFF_OUT) --tech-lef $(TECH_LEF) \
	  $(addprefix --lef ,$(DENSITY_LEFS_$(LEVEL))) > $(POWER_OUT)/current_density_$(LEVEL).log 2>&1; \
	  status=$$?; cat $(POWER_OUT)/current_density_$(LEVEL).log; \
	python3 -B tests/power/finger_density.py $(SIGNOFF_OUT) --tech-lef $(TECH_LEF) --lef $(CELL_LEF) \
	  --open-list $(FINGER_OPEN) > $(POWER_OUT)/finger_density_$(LEVEL).log 2>&1; \
	  fingers=$$?; echo; cat $(POWER_OUT)/finger_density_$(LEVEL).log; \
	  [ $$status -eq 0 ] && [ $$fingers -eq 0 ]

# The top's feed points in its sign-off configuration against the taps of
# its routed layout
TAP_CONFIG ?= signoff/maar_dc.toml
TAP_DEF    ?= $(FINAL_TP)/6_final.def

tap_sources:
	python3 -B tests/power/tap_sources.py $(TAP_CONFIG) $(TAP_DEF)

# ============================================================================
# Peak workload
# ============================================================================

# The bench's workload run with a probe bound into every SRAM and partition,
# counted over the locked window that the partition's run reports. The probe
# runs the RTL, whose SRAM enables equal the netlist's cycle for cycle.
workload_activity: file_lists
	@$(call need_run,$(AP_SIGNOFF_OUT))
	@mkdir -p $(POWER_OUT)
	@window=$$(python3 -B tests/power/workload_activity.py window $(AP_SIGNOFF_OUT)) \
	  || { echo "FAIL $@: $$window"; exit 1; }; \
	$(call probe,$(call src_list,tests/power/files.f),dc_workload_probe,$(POWER_OUT)/workload_probe.log,+test=workload $$window); \
	simulated=$$?; \
	python3 -B tests/power/workload_activity.py check $(AP_SIGNOFF_OUT) $(TOP_SIGNOFF_OUT) \
	  $(POWER_OUT)/workload_probe.log --simulated $$simulated > $(POWER_OUT)/workload_activity.log 2>&1; \
	status=$$?; cat $(POWER_OUT)/workload_activity.log; exit $$status

# ============================================================================
# Drop, taps and leakage
# ============================================================================

grid_drop:
	@$(call need_run,$(AP_SIGNOFF_OUT))
	@$(call need_run,$(TOP_SIGNOFF_OUT))
	@mkdir -p $(POWER_OUT)
	@python3 -B tests/power/grid_drop.py $(AP_SIGNOFF_OUT) $(TOP_SIGNOFF_OUT) \
	  --share signoff/dc_aperture.limits.toml signoff/maar_dc.limits.toml \
	  > $(POWER_OUT)/grid_drop.log 2>&1; \
	  status=$$?; cat $(POWER_OUT)/grid_drop.log; exit $$status

leakage:
	@$(call need_run,$(AP_SIGNOFF_OUT))
	@$(call need_run,$(TOP_SIGNOFF_OUT))
	@mkdir -p $(POWER_OUT)
	@python3 -B tests/power/leakage.py $(AP_SIGNOFF_OUT) $(TOP_SIGNOFF_OUT) \
	  --lib $(SLOW_LIB) --lib $(SRAM_SLOW_LIB) > $(POWER_OUT)/leakage.log 2>&1; \
	  status=$$?; cat $(POWER_OUT)/leakage.log; exit $$status

# ============================================================================
# Drop maps
# ============================================================================

drop_maps:
	@$(call need_run,$(AP_SIGNOFF_OUT))
	@$(call need_run,$(TOP_SIGNOFF_OUT))
	python3 -B tests/power/drop_map.py $(AP_SIGNOFF_OUT) doc/images/dc_aperture_drop.png
	python3 -B tests/power/drop_map.py $(TOP_SIGNOFF_OUT) doc/images/maar_dc_drop.png --partition $(AP_SIGNOFF_OUT)

# ============================================================================
# Whole analysis
# ============================================================================

# Every part runs, and the target fails at the end if any of them failed
grid:
	@failed=""; \
	$(MAKE) --no-print-directory workload_activity || failed="$$failed workload_activity"; \
	$(MAKE) --no-print-directory grid_drop || failed="$$failed grid_drop"; \
	$(MAKE) --no-print-directory leakage || failed="$$failed leakage"; \
	$(MAKE) --no-print-directory current_density LEVEL=dc_aperture SIGNOFF_OUT=$(AP_SIGNOFF_OUT) \
	  || failed="$$failed current_density-dc_aperture"; \
	$(MAKE) --no-print-directory current_density LEVEL=maar_dc SIGNOFF_OUT=$(TOP_SIGNOFF_OUT) \
	  || failed="$$failed current_density-maar_dc"; \
	if [ -n "$$failed" ]; then echo "FAIL grid:$$failed"; exit 1; fi; \
	echo "PASS grid"
