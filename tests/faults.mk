# ============================================================================
# faults.mk : deliberate RTL faults that bench runs must catch
# ============================================================================

# A fault is NAME:TEST with its patch in tests/faults/NAME.patch. Each fault
# goes into a copy of the release sources. TEST must pass on the release
# sources and end with BENCH FAIL on the faulty copy. The list is empty
# since release 1.4: its two faults, survivors 8 and 110 of release 1.2's
# mutation run, were patches of the weighting's join rule, which release
# 1.4 removed. An empty list fails, so that the target never passes
# without a fault to catch.
FAULTS      ?=
FAULT_DIR   := $(PROBES)/faults

.PHONY: faults
faults:
	@if [ -z "$(strip $(FAULTS))" ]; then echo "FAIL faults: no fault to run"; exit 1; fi
	@rm -rf $(FAULT_DIR)
	@mkdir -p $(FAULT_DIR)/release
	@cp -r rtl model tb $(FAULT_DIR)/release/
	@sed -E 's@^(rtl|model|tb)/@$(FAULT_DIR)/release/\1/@' tb/files.f > $(FAULT_DIR)/release/files.f
	@failed=0; \
	for fault in $(FAULTS); do \
	  name=$${fault%%:*}; test=$${fault#*:}; \
	  tree=$(FAULT_DIR)/$$name; \
	  mkdir -p $$tree; \
	  cp -r $(FAULT_DIR)/release/rtl $(FAULT_DIR)/release/model $(FAULT_DIR)/release/tb $$tree/; \
	  if ! patch -s -d $$tree -p1 < tests/faults/$$name.patch; then \
	    echo "FAIL $$name: the fault does not apply"; failed=1; continue; \
	  fi; \
	  sed -E "s@^(rtl|model|tb)/@$$tree/\1/@" tb/files.f > $$tree/files.f; \
	  good=$(FAULT_DIR)/$${test}_release.log; \
	  bad=$(FAULT_DIR)/$${test}_$$name.log; \
	  rc=0; \
	  $(call probe,$(FAULT_DIR)/release/files.f,maar_dc_tb,$$good,+test=$$test +seed=1) || rc=$$?; \
	  bad_rc=0; \
	  $(call probe,$$tree/files.f,maar_dc_tb,$$bad,+test=$$test +seed=1) || bad_rc=$$?; \
	  if [ $$rc -eq 0 ] && [ "$$(tail -n 1 $$good)" = "BENCH PASS" ] && ! grep -q -E '^(ERROR|BENCH FAIL)' $$good \
	     && grep -q '^BENCH FAIL' $$bad; then \
	    echo "PASS $$name: $$test passes on the release sources and fails with the fault, $$(grep -m 1 '^ERROR' $$bad | cut -c 1-140)"; \
	  else \
	    echo "FAIL $$name: $$test exit $$rc, $$(tail -n 1 $$good) on the release sources; exit $$bad_rc, $$(tail -n 1 $$bad) with the fault"; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed
