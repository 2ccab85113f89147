# ============================================================================
# power.mk : current density and feed points of the supply grid
# ============================================================================

# Reads a finished sign-off run with its ir check and starts none, so that a
# missing run stops the target. SIGNOFF_OUT names the run's folder.
SIGNOFF_OUT ?= build/signoff/$(LEVEL)

DENSITY_LEFS_dc_aperture := $(CELL_LEF) $(SRAM_LEF)
DENSITY_LEFS_maar_dc     := $(CELL_LEF) $(SRAM_LEF) $(APERTURE_LEF)

.PHONY: current_density
current_density:
	@test -n "$(DENSITY_LEFS_$(LEVEL))" || { echo "LEVEL must be dc_aperture or maar_dc"; exit 1; }
	@test -d $(SIGNOFF_OUT) || { echo "FAIL: no sign-off run in $(SIGNOFF_OUT)"; exit 1; }
	python3 -B tests/power/current_density.py $(SIGNOFF_OUT) --tech-lef $(TECH_LEF) \
	  $(addprefix --lef ,$(DENSITY_LEFS_$(LEVEL))) > $(SIGNOFF_OUT)/current_density.log 2>&1; \
	  status=$$?; cat $(SIGNOFF_OUT)/current_density.log; exit $$status

# The top's feed points in its sign-off configuration against the taps of
# its routed layout
TAP_DEF ?= $(TP)/6_final.def

.PHONY: tap_sources
tap_sources:
	python3 -B tests/power/tap_sources.py signoff/maar_dc.toml $(TAP_DEF)
