# ============================================================================
# wide_space.mk : TopMetal2 space beside wide lines on both final layouts
# ============================================================================

# The kit's rule TM2.bR (5.0 um beside a line wider than 5.0 um over a run
# of more than 50.0 um), measured by tests/wide_space/wide_space.py on each
# level's final GDS, the top's with its partitions. The top's grid holds
# TopMetal2 buses, so a top without TopMetal2 fails; the partition draws
# none. Both levels are checked before the target fails.
WIDE_SPACE_DIR = $(PROBES)/wide_space

.PHONY: wide_space wide_space_bad
wide_space:
	@mkdir -p $(WIDE_SPACE_DIR)
	@failed=0; \
	for level in dc_aperture maar_dc; do \
	  case $$level in \
	    dc_aperture) gds=$(FINAL_AP)/6_final.gds; least=0 ;; \
	    maar_dc)     gds=$(FINAL_TP)/6_final.gds; least=1 ;; \
	  esac; \
	  log=$(WIDE_SPACE_DIR)/$$level.log; \
	  echo "--- $$level, $$gds"; \
	  if [ ! -f $$gds ]; then echo "FAIL wide_space $$level: no GDS $$gds"; failed=1; continue; fi; \
	  $(KLAYOUT) -b -r tests/wide_space/wide_space.py -rd gds=$$gds -rd top=$$level -rd min_shapes=$$least \
	    > $$log 2>&1 || failed=1; \
	  grep -E '^(PASS|FAIL)' $$log || { echo "FAIL wide_space $$level: no result, see $$log"; failed=1; }; \
	done; \
	exit $$failed

# The check on drawn lines that break and keep the rule
wide_space_bad:
	@mkdir -p $(WIDE_SPACE_DIR)
	@$(KLAYOUT) -b -r tests/wide_space/wide_space.py -rd selftest=1 > $(WIDE_SPACE_DIR)/selftest.log 2>&1; \
	rc=$$?; cat $(WIDE_SPACE_DIR)/selftest.log; \
	grep -q '^PASS wide_space_bad' $(WIDE_SPACE_DIR)/selftest.log && [ $$rc -eq 0 ]
