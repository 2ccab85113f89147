# ============================================================================
# tools.mk : tool paths and the commands of each step
# ============================================================================

# ============================================================================
# Tool paths
# ============================================================================

GATESYN  ?= gatesyn
LAYPNR   ?= laypnr
POPPY    ?= poppy
EQCHECK  ?= eqcheck
OPENROAD ?= openroad
KLAYOUT  ?= klayout

SDC_HELPER_DIR ?= /opt/signoff

# ============================================================================
# Synthesis
# ============================================================================

# $(call synthesize,TOP,OUT,RTL,SDC,BLACKBOX,KEEP)
synthesize = SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_RTL="$(3)" SYNTH_SDC=$(4) \
             SYNTH_BLACKBOX="$(5)" SYNTH_KEEP="$(6)" SYNTH_LIBS="$(SYNTH_LIBS)" \
             SYNTH_LEFS="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)" THREADS=$(THREADS) \
             SDC_HELPER_DIR=$(SDC_HELPER_DIR) \
             $(GATESYN) tools/synth.tcl > $(2)/synth.log 2>&1

# ============================================================================
# Layout
# ============================================================================

# $(call layout,SCRIPT,LOG): LEVEL, BUILD and the library paths come from the
# environment that the Makefile exports.
layout = $(call layout_threads,$(1),$(2),$(THREADS))

# Steps that only this layout tool has, behind neutral names, which
# flow/lib/setup.tcl sources in every session
LAYOUT_HOOKS ?= $(abspath tools/layout_hooks.tcl)

# $(call layout_threads,SCRIPT,LOG,THREADS): a step with its own thread count
layout_threads = LAYOUT_HOOKS=$(LAYOUT_HOOKS) THREADS=$(3) $(LAYPNR) -no_splash -threads $(3) -exit $(1) > $(2) 2>&1

# Pictures need the open tool, which reads DEF and draws offscreen.
picture = QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit $(1) > $(2) 2>&1

# $(call stream,SCRIPT,LOG): GDS merge in KLayout, settings from the environment
stream = $(KLAYOUT) -zz -r $(1) > $(2) 2>&1

# ============================================================================
# Simulation and equivalence
# ============================================================================

# $(call simulate,FILELIST,TOP,SEED)
simulate = $(POPPY) sim -f $(1) --top $(2) --seed $(3)

# $(call probe,FILELIST,TOP,LOG,PLUSARGS): one four-state run on pinned threads
SIM_THREADS ?= 4
probe = $(POPPY) sim -f $(1) --top $(2) --seed 1 --threads $(SIM_THREADS) \
        --build-threads $(SIM_THREADS) $(4) > $(3) 2>&1

# $(call random_start,SEED,MODULE): MODULE starts in two states from random values
random_start = --two-state=random:$(1) --two-state-fast --two-state-module $(2)

# $(call gatesim,ARGS,TOP,LOG,THREADS): a gate netlist from X at zero delay
gatesim = $(POPPY) sim -nospecify $(1) --top $(2) --seed 1 --threads $(4) \
          --build-threads $(4) > $(3) 2>&1

# $(call prove,JOB)
prove = $(EQCHECK) --config $(1)

# ============================================================================
# Metal-only patch
# ============================================================================

# $(call synth_spares,RTL,OUT,CELLS): the patch module on the spare kinds alone
synth_spares = SPARE_RTL=$(1) SPARE_OUT=$(2) SPARE_CELLS="$(3)" SPARE_LIB=$(SLOW_LIB) THREADS=$(THREADS) \
               $(GATESYN) tools/synth_spares.tcl > $(2)/spares.log 2>&1
