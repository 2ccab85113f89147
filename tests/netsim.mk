# ============================================================================
# netsim.mk : scan shift, MBIST and reset runs on gate netlists
# ============================================================================

NETSIM         ?= build/netsim
NETSIM_THREADS := 3

# The final netlists are the defaults. The top's is written from its
# database, so TOP_DB=build/maar_dc/5_2_route.odb runs on the routed top
# instead, and a TOP_NETLIST given to make is taken as it is.
AP_NETLIST  ?= $(FINAL_AP_VIEWS)/dc_aperture.v
AP_SYNTH    ?= $(FINAL_AP)/synth/dc_aperture.v
TOP_DB      ?= $(FINAL_TP)/6_final.odb
TOP_SYNTH   ?= $(FINAL_TP)/synth/maar_dc.v
TOP_NETLIST ?= $(NETSIM)/maar_dc_$(notdir $(basename $(TOP_DB))).v

# Chain whose middle flop loses its scan input in a copy of the netlist
SCAN_CUT ?=

# No chain may end on a synchronizer's first stage
SYNC_FIRST_STAGE ?= *stage1*

# Aperture and SRAM of the defective model, such as "2 1"
MBIST_DEFECT ?=

# Extra plusargs of the reset run, such as +skip_reset
RESET_X_ARGS ?=

.PHONY: scan_shift mbist_netlist mbist_defects reset_x_netlist

# ============================================================================
# Netlists
# ============================================================================

# $(call need_netlists,FILES): a missing netlist fails the run
need_netlists = for file in $(1); do \
                  test -f $$file || { echo "FAIL $@: no netlist $$file"; exit 1; }; \
                done

define write_from_db
@test -f $(TOP_DB) || { echo "FAIL $@: no top database $(TOP_DB)"; exit 1; }
@rm -f $(TOP_NETLIST)
@NETLIST_DB=$(TOP_DB) NETLIST_OUT=$(TOP_NETLIST) \
  $(call layout_threads,tests/scan_shift/netlist.tcl,$(TOP_NETLIST).log,$(NETSIM_THREADS)) \
  || { echo "FAIL $@: no netlist written from $(TOP_DB)"; tail -n 5 $(TOP_NETLIST).log; exit 1; }
endef

define write_top_netlist
@mkdir -p $(NETSIM)
$(if $(filter file,$(origin TOP_NETLIST)),$(write_from_db))
endef

# ============================================================================
# Scan shift
# ============================================================================

# $(call scan_level,TOP,CHAINS,NETLISTS,DEFINES): trace, then shift every chain
scan_level = { \
  python3 tests/scan_shift/chains.py --top $(1) --chains $(2) --args $(NETSIM)/scan_$(1).f \
    --sync-pattern '$(SYNC_FIRST_STAGE)' \
    $(if $(SCAN_CUT),--cut $(SCAN_CUT) --cut-copy $(NETSIM)/scan_cut_$(1).v) $(3) \
    > $(NETSIM)/scan_$(1).chains; \
  traced=$$?; \
  sed 's/^/$(1) /' $(NETSIM)/scan_$(1).chains; \
  $(call gatesim,$(4) -f tests/scan_shift/files.f -f $(NETSIM)/scan_$(1).f,dc_scan_shift_tb,$(NETSIM)/scan_$(1).log,$(NETSIM_THREADS)); \
  simulated=$$?; \
  grep -E '^SCAN (PASS|FAIL)' $(NETSIM)/scan_$(1).log || tail -n 8 $(NETSIM)/scan_$(1).log; \
  test $$traced -eq 0 -a $$simulated -eq 0 && grep -q '^SCAN PASS $(1):' $(NETSIM)/scan_$(1).log; }

scan_shift:
	@test -z "$(SCAN_CUT)" || echo "$(SCAN_CUT)" | grep -qE '^([0-9]|1[0-5])$$' \
	  || { echo "FAIL $@: SCAN_CUT must be a top chain 0 to 15"; exit 1; }
	$(write_top_netlist)
	@$(call need_netlists,$(AP_NETLIST) $(TOP_NETLIST))
	@status=0; \
	$(call scan_level,dc_aperture,4,$(AP_NETLIST),) || status=1; \
	$(call scan_level,maar_dc,16,$(TOP_NETLIST) $(AP_NETLIST),+define+SCAN_TOP) || status=1; \
	if [ $$status -eq 0 ]; then echo "PASS scan_shift"; else echo "FAIL scan_shift"; fi; \
	exit $$status

# ============================================================================
# Memory BIST
# ============================================================================

MBIST_FILES = $(if $(MBIST_DEFECT),tests/mbist_netlist/defect.f \
                +sram_fault_aperture=$(word 1,$(MBIST_DEFECT)) +sram_fault_sram=$(word 2,$(MBIST_DEFECT)), \
                tests/mbist_netlist/files.f)
MBIST_LOG   = $(NETSIM)/mbist$(if $(MBIST_DEFECT),_defect).log

mbist_netlist:
	@test -z "$(MBIST_DEFECT)" || echo "$(MBIST_DEFECT)" | grep -qE '^[0-3] [0-2]$$' \
	  || { echo "FAIL $@: MBIST_DEFECT must give an aperture 0 to 3 and an SRAM 0 to 2"; exit 1; }
	$(write_top_netlist)
	@$(call need_netlists,$(AP_NETLIST) $(TOP_NETLIST))
	@$(call gatesim,-f $(MBIST_FILES) $(TOP_NETLIST) $(AP_NETLIST),dc_mbist_netlist_tb,$(MBIST_LOG),$(NETSIM_THREADS)); \
	status=$$?; \
	grep -E '^(SRAM defect|FIGURE|top|aperture|MBIST)' $(MBIST_LOG) || tail -n 8 $(MBIST_LOG); \
	test -z "$(MBIST_DEFECT)" || test $$(grep -c '^SRAM defect' $(MBIST_LOG)) -eq 1 \
	  || { echo "FAIL mbist_netlist: the defect was not placed in exactly one SRAM"; exit 1; }; \
	test $$status -eq 0 && grep -q '^MBIST PASS' $(MBIST_LOG) && echo "PASS mbist_netlist" \
	  || { echo "FAIL mbist_netlist"; exit 1; }

# Each SRAM in turn gets the defect, and every run must end in a failure
# that the faulty aperture's STATUS names
mbist_defects:
	$(write_top_netlist)
	@$(call need_netlists,$(AP_NETLIST) $(TOP_NETLIST))
	@missed=0; \
	for aperture in 0 1 2 3; do \
	  for sram in 0 1 2; do \
	    log=$(NETSIM)/mbist_defect_$${aperture}_$${sram}.log; \
	    $(call gatesim,-f tests/mbist_netlist/defect.f +sram_fault_aperture=$$aperture +sram_fault_sram=$$sram \
	      $(TOP_NETLIST) $(AP_NETLIST),dc_mbist_netlist_tb,$$log,$(NETSIM_THREADS)); \
	    if [ $$? -ne 0 ] && grep -q "^MBIST FAIL: aperture $$aperture STATUS" $$log \
	       && [ $$(grep -c '^SRAM defect' $$log) -eq 1 ] && ! grep -q '^MBIST PASS' $$log; then \
	      echo "PASS mbist defect in aperture $$aperture SRAM $$sram caught"; \
	    else \
	      echo "FAIL mbist defect in aperture $$aperture SRAM $$sram not caught"; missed=1; \
	    fi; \
	  done; \
	done; \
	exit $$missed

# ============================================================================
# Four-state reset
# ============================================================================

# $(call reset_level,NAME,NETLISTS): the reset check on one pair of netlists
reset_level = { \
  $(call gatesim,-f tests/reset_x_netlist/files.f $(2) $(RESET_X_ARGS),dc_reset_x_netlist_tb,$(NETSIM)/reset_x_$(1).log,$(NETSIM_THREADS)); \
  simulated=$$?; \
  if grep -qE 'RESET X (PASS|FAIL)' $(NETSIM)/reset_x_$(1).log; then \
    grep -oE 'RESET X (PASS|FAIL).*' $(NETSIM)/reset_x_$(1).log | sed 's/^/$(1) /'; \
  else \
    tail -n 8 $(NETSIM)/reset_x_$(1).log; \
  fi; \
  test $$simulated -eq 0 && grep -q '^RESET X PASS' $(NETSIM)/reset_x_$(1).log; }

reset_x_netlist:
	$(write_top_netlist)
	@$(call need_netlists,$(TOP_SYNTH) $(AP_SYNTH) $(AP_NETLIST) $(TOP_NETLIST))
	@status=0; \
	$(call reset_level,synthesized,$(TOP_SYNTH) $(AP_SYNTH)) || status=1; \
	$(call reset_level,final,$(TOP_NETLIST) $(AP_NETLIST)) || status=1; \
	if [ $$status -eq 0 ]; then echo "PASS reset_x_netlist"; else echo "FAIL reset_x_netlist"; fi; \
	exit $$status
