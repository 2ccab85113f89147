# ============================================================================
# findings.mk : defect and finding runs, release 1.10 against the tree
# ============================================================================

# The release side takes rtl/ and model/ from git at FINDINGS_BASE, the
# sources that release 1.10 delivered, with any FINDINGS_PATCHES applied,
# and the bench of the tree, built with DC_EARLIER_RULES, whose checks of
# the reference rule then compare lights alone, as release 1.10 does, and
# read no clarity. The tree side takes rtl/, model/ and tb/ as they
# stand. A run is NAME:CLASS:SEEDS, one line a run, seed and side. Class
# defect must fail on the release with its own message and pass on the
# tree. Class pass must pass on both. Class open must fail on the release
# with its own message and is a listed miss on the tree. Class miss is a
# listed miss on both.
FINDINGS_BASE    ?= da2b0ff
FINDINGS_PATCHES ?=
FINDINGS_DIR     := build/findings
FINDINGS_RELEASE := $(FINDINGS_DIR)/release_sources
FINDINGS_THREADS ?= 1

FINDINGS_RUNS ?= early_handover:pass:1,2,3 weak_first_reference:pass:1,2,3 late_handover:pass:1,2 \
                 gain_outer_runs:pass:1,2,3 gain_inner_runs:pass:1,2,3 gain_random:pass:2 \
                 floor_exit:pass:1,2,3 tracker_walk:pass:1 \
                 dark_reference:pass:1,2,3 dark_reference_fade:pass:1,2,3 dark_reference_skip:pass:1,2,3 \
                 faded_reference:pass:1,3 faded_reference_30db:pass:1,2,3 \
                 floor_handover:pass:1,2,3 floor_handover_40:pass:2,3,5 reset_link:pass:1 \
                 first_load_fade:pass:1,2,3 cut_load_skip:pass:1,2,3 join_handover:pass:1,2,3 \
                 unjoined_handover:pass:1,2,3 start_cuts:pass:1,2,3 \
                 false_cuts:pass:1 false_cuts_32:pass:1 false_cuts_110:pass:1 \
                 fraction_handover:pass:1,2,3 reference_round:pass:1,2,3 \
                 lone_weak_light:pass:1,2,3 weak_reference_noise:pass:1,2,3 \
                 joined_weak_reference:pass:1,2,3 \
                 unjoined_reference:pass:1,2,3,4 \
                 reference_cut:open:1,2,3 false_cuts_16:miss:1 \
                 noisy_reference:defect:1,2,3 dark_rivals:defect:1,2,3

# message that a run of class defect or open must print on the release
FINDINGS_EXPECT = case $$class:$$test in \
                    *:reference_cut)            expect='that completed its run: wsmp_weight [0-9]+ and ap_joined 0' ;; \
                    *:noisy_reference)          expect='decisions kept on the noisy first reference' ;; \
                    *:dark_rivals)              expect='reference left the lone lit aperture' ;; \
                    *)                          expect='' ;; \
                  esac

# figures that every review run prints, left off the lines
FINDINGS_QUIET := cycles|weight_rule|empty_sum|weight_sum|weight_cuts|reference_rule|below_floor_picks|estimator_gate|clarity

.PHONY: findings findings_release findings_runs

# release RTL and model from git, the tree's bench
findings_release:
	@command -v git > /dev/null || { echo "FAIL findings: no git"; exit 1; }
	@git rev-parse --verify --quiet $(FINDINGS_BASE)^{commit} > /dev/null \
	  || { echo "FAIL findings: no commit $(FINDINGS_BASE)"; exit 1; }
	rm -rf $(FINDINGS_RELEASE)
	mkdir -p $(FINDINGS_RELEASE)
	git archive $(FINDINGS_BASE) rtl model | tar -x -C $(FINDINGS_RELEASE)
	@for patch in $(FINDINGS_PATCHES); do \
	  echo "patch $$patch at $(FINDINGS_BASE)"; \
	  git show $(FINDINGS_BASE):$$patch > $(FINDINGS_RELEASE)/$$(basename $$patch) \
	    || { echo "FAIL findings: no $$patch at $(FINDINGS_BASE)"; exit 1; }; \
	  patch -p1 -d $(FINDINGS_RELEASE) --batch --forward --fuzz=0 --no-backup-if-mismatch \
	    -i $(CURDIR)/$(FINDINGS_RELEASE)/$$(basename $$patch) || { echo "FAIL findings: $$patch does not apply"; exit 1; }; \
	done
	cp -r tb $(FINDINGS_RELEASE)/
	sed -i '/^+define+FUNCTIONAL$$/a +define+DC_EARLIER_RULES' $(FINDINGS_RELEASE)/tb/files.f
	@grep -q -x '+define+DC_EARLIER_RULES' $(FINDINGS_RELEASE)/tb/files.f \
	  || { echo "FAIL findings: the release list does not take the earlier rules"; exit 1; }

findings: findings_release
	@failed=0; \
	for side in release tree; do \
	  case $$side in \
	    release) source=$(FINDINGS_RELEASE) ;; \
	    tree)    source=. ;; \
	  esac; \
	  echo "--- $$side sources, $$source"; \
	  $(MAKE) --no-print-directory findings_runs FINDINGS_SIDE=$$side SRC=$$source \
	    LISTS=$(FINDINGS_DIR)/$${side}_lists PROBES=$(FINDINGS_DIR)/$$side SIM_THREADS=$(FINDINGS_THREADS) \
	    || failed=1; \
	done; \
	if [ $$failed -ne 0 ]; then echo "FAIL findings"; exit 1; fi; \
	echo "PASS findings"

findings_runs: file_lists
	@mkdir -p $(PROBES)/findings
	@failed=0; \
	for item in $(FINDINGS_RUNS); do \
	  test=$${item%%:*}; rest=$${item#*:}; class=$${rest%%:*}; seeds=$$(echo $${rest#*:} | tr ',' ' '); \
	  $(FINDINGS_EXPECT); \
	  for seed in $$seeds; do \
	    log=$(PROBES)/findings/$${test}_$$seed.log; \
	    rm -f $$log; \
	    rc=0; \
	    $(call probe,$(call src_list,tests/review/files.f),maar_dc_tb,$$log,+test=$$test +seed=$$seed) || rc=$$?; \
	    if [ $$rc -eq 0 ] && [ "$$(tail -n 1 $$log 2>/dev/null)" = "BENCH PASS" ] \
	       && ! grep -q -E '^(ERROR|BENCH FAIL)' $$log; then \
	      result=PASS; detail=""; \
	    else \
	      result=FAIL; detail="exit $$rc, $$(grep -m 1 -E '^ERROR' $$log 2>/dev/null | cut -c 1-200)"; \
	    fi; \
	    case $$class in \
	      defect) note="defect, expected to fail on release 1.10 and pass on the tree" ;; \
	      open)   note="finding left open, expected to fail on release 1.10, listed miss on the tree" ;; \
	      miss)   note="listed miss, every aperture at the floor" ;; \
	      *)      note="expected to pass" ;; \
	    esac; \
	    verdict=""; \
	    case $(FINDINGS_SIDE):$$class:$$result in \
	      release:defect:PASS|release:open:PASS) verdict="not as expected, the defect does not show"; failed=1 ;; \
	      release:defect:FAIL|release:open:FAIL) \
	        if [ -z "$$expect" ] || ! grep -q -E "^ERROR .*$$expect" $$log || ! grep -q '^BENCH FAIL' $$log; then \
	          verdict="not as expected, without the defect's message"; failed=1; \
	        fi ;; \
	      *:pass:FAIL|tree:defect:FAIL) verdict="not as expected"; failed=1 ;; \
	    esac; \
	    echo "$$result $(FINDINGS_SIDE) $$test seed $$seed ($$note)$${verdict:+: $$verdict}$${detail:+: $$detail}"; \
	    grep -E '^FIGURE' $$log 2>/dev/null | grep -v -E "^FIGURE ($(FINDINGS_QUIET))" | cut -c 8- | sed 's/^/  /'; \
	  done; \
	done; \
	exit $$failed
