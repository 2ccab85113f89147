# ============================================================================
# equiv.mk : equivalence of each level's final netlist to the RTL
# ============================================================================

EQ            ?= build/equiv
EQUIV_THREADS := 2
EQUIV_WALL_S  ?= 600
EQUIV_FAULT   ?=
PYTHON        ?= python3

# Final databases against the RTL below SRC
EQUIV_AP_DB   ?= $(FINAL_AP)/6_final.odb
EQUIV_TOP_DB  ?= $(FINAL_TP)/6_final.odb

EQUIV_LIBERTY := $(SLOW_LIB) $(SRAM_SLOW_LIB)

equiv_comma := ,
equiv_empty :=
equiv_space := $(equiv_empty) $(equiv_empty)

.PHONY: equiv-dc_aperture equiv-maar_dc

# ============================================================================
# Tool calls
# ============================================================================

# $(call equiv_synthesize,TOP,OUT,SDC,BLACKBOX,KEEP): the layout's synthesis
# call with the script that also keeps stages and hints, so both share each
# option
equiv_synthesize = EQUIV_HINTS=$(abspath $(2))/hints \
                   $(subst tools/synth.tcl,tools/equiv/synth.tcl,$(call synthesize,$(1),$(2),$(SRC_RTL_FILES),$(3),$(4),$(5)))

# $(call equiv_reference,TOP,OUT,BLACKBOX)
equiv_reference = $(GATESYN) ref --top $(1) $(addprefix --lib ,$(EQUIV_LIBERTY)) $(addprefix --blackbox ,$(3)) \
                  --remove-port scan_out --threads $(EQUIV_THREADS) --findings $(2)/ref.findings \
                  -o $(2)/ref.v $(SRC_RTL_FILES) > $(2)/ref.log 2>&1

# $(call equiv_netlist,DB,NETLIST,LOG)
equiv_netlist = EQUIV_DB=$(1) EQUIV_NETLIST=$(2) $(call layout_threads,tools/equiv/netlist.tcl,$(3),$(EQUIV_THREADS))

# $(call equiv_job,TOP,JOB)
equiv_job = sed -e "s|@TOP@|$(1)|" -e "s|@THREADS@|$(EQUIV_THREADS)|" -e "s|@WALL@|$(EQUIV_WALL_S)|" \
                -e "s|@LIBERTY@|$(subst $(equiv_space),$(equiv_comma) ,$(patsubst %,'%',$(EQUIV_LIBERTY)))|" \
                tools/equiv/job.yaml > $(2)

# ============================================================================
# Steps of one level
# ============================================================================

# $(call equiv_level,TOP,DB,SDC,BLACKBOX,LAYOUT_SYNTH,KEEP)
#
# The final database is taken as it stands, so the check never starts a
# layout step. The checker refuses a path through the build link and inputs
# in its own folder, so it runs in the real folder with its inputs below.
define equiv_level
	@test -f $(2) || { echo "FAIL: no final database $(2)"; exit 1; }
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/synth $(EQUIV_DIR)/in
	$(call equiv_synthesize,$(1),$(EQUIV_DIR)/synth,$(3),$(4),$(6)) \
	  || { tail -n 20 $(EQUIV_DIR)/synth/synth.log; exit 1; }
	@cmp -s $(EQUIV_DIR)/synth/$(1).v $(5) \
	  && echo "Synthesis: netlist equal to $(5)" \
	  || echo "Synthesis: netlist differs from $(5)"
	$(call equiv_reference,$(1),$(EQUIV_DIR)/in,$(4)) || { tail -n 20 $(EQUIV_DIR)/in/ref.log; exit 1; }
	$(call equiv_netlist,$(2),$(EQUIV_DIR)/in/final.v,$(EQUIV_DIR)/in/final.log) \
	  || { tail -n 20 $(EQUIV_DIR)/in/final.log; exit 1; }
	$(PYTHON) tools/equiv/netlist_copy.py --top $(1) --remove-port scan_out $(if $(EQUIV_FAULT),--fault) \
	  $(EQUIV_DIR)/in/final.v $(EQUIV_DIR)/in/net.v
	$(call equiv_job,$(1),$(EQUIV_DIR)/job.yaml)
	@cd "$$(readlink -f $(EQUIV_DIR))" && start=$$(date +%s) \
	  && { $(call prove,job.yaml) > prove.log 2>&1; status=$$?; } \
	  ; grep -h -E 'diagnosis|Verdict' prove.log | cut -c 1-600 \
	  ; echo "Equivalence of $(1): exit $$status after $$(( $$(date +%s) - start )) s" \
	  ; if [ "$$status" = 0 ]; then echo "PASS: $(1) equals its RTL"; else echo "FAIL: $(1) not proved equal to its RTL"; fi \
	  ; [ "$$status" = 0 ]
endef

# ============================================================================
# Levels
# ============================================================================

# EQUIV_FAULT=1 proves a copy with one gate changed, in a folder of its own,
# and must fail.
equiv-dc_aperture: EQUIV_DIR = $(EQ)/dc_aperture$(if $(EQUIV_FAULT),_fault)
equiv-dc_aperture: override THREADS := $(EQUIV_THREADS)
equiv-dc_aperture:
	$(call equiv_level,dc_aperture,$(EQUIV_AP_DB),$(APERTURE_SDC),,$(FINAL_AP)/synth/dc_aperture.v)

# The top holds each partition as a box, compared at its pins
equiv-maar_dc: EQUIV_DIR = $(EQ)/maar_dc$(if $(EQUIV_FAULT),_fault)
equiv-maar_dc: override THREADS := $(EQUIV_THREADS)
equiv-maar_dc:
	$(call equiv_level,maar_dc,$(EQUIV_TOP_DB),$(TOP_SDC),dc_aperture,$(FINAL_TP)/synth/maar_dc.v,$(TOP_KEEP))

# ============================================================================
# ECO points
# ============================================================================

# $(call eco_points,TOP,DIR,OLD,NEW,BOX_LIBS): registers, macro pins and ports
# whose logic differs between two netlists, compared register by register,
# one a line in DIR/points.txt. Boxes are compared at their pins through the
# given Liberty views.
eco_points = rm -rf $(2) && mkdir -p $(2)/in \
             && cp $(3) $(2)/in/old.v && cp $(4) $(2)/in/new.v $(foreach lib,$(5),&& cp $(lib) $(2)/in/) \
             && cd "$$(readlink -f $(2))" \
             && { $(EQCHECK) in/old.v in/new.v --top $(1) --paired $(addprefix --lib ,$(EQUIV_LIBERTY)) \
                    $(foreach lib,$(5),--lib in/$(notdir $(lib))) --clock clk --clock ring_clk \
                    --threads $(EQUIV_THREADS) --wall $(EQUIV_WALL_S) --report report.json --log eqcheck.log \
                    > eqcheck.out 2>&1; echo $$? > status; } \
             && cd $(CURDIR) \
             && $(PYTHON) tools/equiv/points.py $(2)/report.json $$(cat $(2)/status) > $(2)/points.txt
