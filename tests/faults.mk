# ============================================================================
# faults.mk : deliberate RTL faults that bench runs must catch
# ============================================================================

# A fault is NAME:TEST with its patch in tests/faults/NAME.patch. Each patch
# goes into a copy of the release sources and must change the RTL alone,
# because a patched model or bench could hide the fault. A patch that does
# not apply, changes nothing or touches model/ or tb/ fails. TEST runs with
# the review runs' list, which adds the probes inside the design that the
# review tests need, and must pass on the release sources and end with
# BENCH FAIL on the faulty copy. An empty list fails, so that the target
# never passes without a fault to catch.
#
# The faults are slips in the level normalization, the weight cut on a
# lost signal, and the choice and return of the reference: the outshone
# compare at one step of the light's exponent, the dim run cut to half its
# length, the spread measured from the threshold rather than the levels,
# and the gate of the early return reading the NCO phase without its sign.
# Those of earlier releases patched the join rule and the dark step and
# were retired with them.
LEVEL_FAULTS     ?= level_erased:join_leave level_zero_ignored:deep_fade_all lane_zero_mantissa:leave_return
CUT_FAULTS       ?= cut_not_held:zero_weight cut_late:zero_weight run_threshold_half:fade_step
REFERENCE_FAULTS ?= outshone_one_step:light_reference dim_run_half:unjoined_reference \
                    spread_from_threshold:noisy_reference early_room_unsigned:range_reference
FAULTS           ?= $(LEVEL_FAULTS) $(CUT_FAULTS) $(REFERENCE_FAULTS)
FAULT_DIR        := $(PROBES)/faults

# $(call fault_lists,TREE): the bench list and the review list of TREE
fault_lists = sed -E "s@^(rtl|model|tb)/@$(1)/\1/@" tb/files.f > $(1)/files.f && \
              sed -E "s@^-f tb/files.f\$$@-f $(1)/files.f@" tests/review/files.f > $(1)/review.f && \
              grep -q -x -e "-f $(1)/files.f" $(1)/review.f

.PHONY: faults
faults:
	@if [ -z "$(strip $(FAULTS))" ]; then echo "FAIL faults: no fault to run"; exit 1; fi
	@rm -rf $(FAULT_DIR)
	@mkdir -p $(FAULT_DIR)/release
	@cp -r rtl model tb $(FAULT_DIR)/release/
	@$(call fault_lists,$(FAULT_DIR)/release) \
	  || { echo "FAIL faults: the review list does not read tb/files.f"; exit 1; }
	@failed=0; \
	for fault in $(FAULTS); do \
	  name=$${fault%%:*}; test=$${fault#*:}; \
	  tree=$(FAULT_DIR)/$$name; \
	  mkdir -p $$tree; \
	  cp -r $(FAULT_DIR)/release/rtl $(FAULT_DIR)/release/model $(FAULT_DIR)/release/tb $$tree/; \
	  if ! patch -s -d $$tree -p1 < tests/faults/$$name.patch; then \
	    echo "FAIL $$name: the fault does not apply"; failed=1; continue; \
	  fi; \
	  if diff -r -q $(FAULT_DIR)/release/rtl $$tree/rtl > /dev/null \
	     || ! diff -r -q $(FAULT_DIR)/release/model $$tree/model > /dev/null \
	     || ! diff -r -q $(FAULT_DIR)/release/tb $$tree/tb > /dev/null; then \
	    echo "FAIL $$name: the patch must change the RTL and nothing else"; failed=1; continue; \
	  fi; \
	  $(call fault_lists,$$tree) || { echo "FAIL $$name: no file list"; failed=1; continue; }; \
	  good=$(FAULT_DIR)/$${test}_release.log; \
	  bad=$(FAULT_DIR)/$${test}_$$name.log; \
	  rc=0; \
	  $(call probe,$(FAULT_DIR)/release/review.f,maar_dc_tb,$$good,+test=$$test +seed=1) || rc=$$?; \
	  bad_rc=0; \
	  $(call probe,$$tree/review.f,maar_dc_tb,$$bad,+test=$$test +seed=1) || bad_rc=$$?; \
	  if [ $$rc -eq 0 ] && [ "$$(tail -n 1 $$good)" = "BENCH PASS" ] && ! grep -q -E '^(ERROR|BENCH FAIL)' $$good \
	     && grep -q '^BENCH FAIL' $$bad; then \
	    echo "PASS $$name: $$test passes on the release sources and fails with the fault, $$(grep -m 1 '^ERROR' $$bad | cut -c 1-140)"; \
	  else \
	    echo "FAIL $$name: $$test exit $$rc, $$(tail -n 1 $$good) on the release sources; exit $$bad_rc, $$(tail -n 1 $$bad) with the fault"; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed
