# ============================================================================
# findings.mk : bench runs of design review findings T1, T3 to T5
# ============================================================================

# The runs take the bench of FINDINGS_PATCHES, once with the release RTL
# and model and once with the patched sources of eco-src, one line a run
# and source. A run is NAME:CLASS:SEEDS. Class T3 is a finding's run, which
# must fail on the release with its own message and pass on the patched
# sources. Class open is a finding's run that must fail on the release
# with its own message and whose fix is left for the next base revision,
# so it is a listed miss on the patched sources. Class pass must pass on
# the patched sources, and class T1 or floor is a listed miss, reported
# without failing the target.
FINDINGS_PATCHES ?= $(sort $(wildcard eco/3*_tb_*.patch))
FINDINGS_DIR     := build/findings
FINDINGS_RELEASE := $(FINDINGS_DIR)/release_sources
FINDINGS_THREADS ?= 1

FINDINGS_RUNS ?= reference_cut:open:1,2,3 first_load_fade:T3:1,2,3 cut_load_skip:T3:1,2,3 \
                 floor_handover:open:1,2,3 join_handover:pass:1,2,3 unjoined_handover:pass:1,2,3 \
                 faded_reference:T1:1,2,3 faded_reference_30db:pass:1,2,3 start_cuts:pass:1,2,3 \
                 false_cuts:pass:1 false_cuts_16:floor:1 false_cuts_32:pass:1 false_cuts_110:pass:1

# message that a finding's run must print on the release
FINDINGS_EXPECT = case $$test in \
                    reference_cut)   expect='that completed its run: wsmp_weight [0-9]+ and ap_joined 0' ;; \
                    first_load_fade) expect='ap_joined 1 and wsmp_weight [0-9]+ at the edge of its first load' ;; \
                    cut_load_skip)   expect='expected the cut weight [0-9]+ kept' ;; \
                    floor_handover)  expect='expected aperture [0-9] with the largest level' ;; \
                    *)               expect='' ;; \
                  esac

# figures that every review run prints, left off the lines
FINDINGS_QUIET := cycles|weight_rule|empty_sum|weight_sum|weight_cuts|reference_rule|below_floor_picks

.PHONY: findings findings_release findings_runs

# release RTL and model with the patched bench
findings_release:
	@for patch in $(FINDINGS_PATCHES); do \
	  test -f $$patch || { echo "FAIL findings: no bench patch $$patch"; exit 1; }; \
	done
	rm -rf $(FINDINGS_RELEASE)
	mkdir -p $(FINDINGS_RELEASE)
	cp -r rtl model tb $(FINDINGS_RELEASE)/
	@for patch in $(FINDINGS_PATCHES); do \
	  echo "patch $$patch"; \
	  patch -p1 -d $(FINDINGS_RELEASE) --batch --forward --fuzz=0 --no-backup-if-mismatch -i $(CURDIR)/$$patch || exit 1; \
	done

findings: findings_release eco-src
	@failed=0; \
	for side in release patched; do \
	  case $$side in \
	    release) source=$(FINDINGS_RELEASE) ;; \
	    patched) source=$(ECO_SRC) ;; \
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
	      T3)    note="finding $$class, expected to fail on release 1.4" ;; \
	      open)  note="finding left open, expected to fail on release 1.4, listed miss on release 1.5" ;; \
	      T1)    note="listed miss T1" ;; \
	      floor) note="listed miss, every aperture at the floor" ;; \
	      *)     note="expected to pass" ;; \
	    esac; \
	    verdict=""; \
	    case $(FINDINGS_SIDE):$$class:$$result in \
	      release:T3:PASS|release:open:PASS) verdict="not as expected, the finding does not show"; failed=1 ;; \
	      release:T3:FAIL|release:open:FAIL) \
	        if [ -z "$$expect" ] || ! grep -q -E "^ERROR .*$$expect" $$log || ! grep -q '^BENCH FAIL' $$log; then \
	          verdict="not as expected, without the finding's message"; failed=1; \
	        fi ;; \
	      patched:T3:FAIL|patched:pass:FAIL) verdict="not as expected"; failed=1 ;; \
	    esac; \
	    echo "$$result $(FINDINGS_SIDE) $$test seed $$seed ($$note)$${verdict:+: $$verdict}$${detail:+: $$detail}"; \
	    grep -E '^FIGURE' $$log 2>/dev/null | grep -v -E "^FIGURE ($(FINDINGS_QUIET))" | cut -c 8- | sed 's/^/  /'; \
	  done; \
	done; \
	exit $$failed
