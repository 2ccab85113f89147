# ============================================================================
# antenna.mk : stricter antenna deck on the top's GDS
# ============================================================================

# The kit's deck passes a net whose driver only a higher metal joins. A
# run-time copy in the build folder counts such a driver as absent, and the
# deck then runs on the merged GDS of the top, partitions included.
ANTENNA_DIR  ?= build/strict_antenna
KIT_DECKS    := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_GDS  ?= $(FINAL_TP)/6_final.gds
ANTENNA_THREADS ?= 4

.PHONY: strict_antenna
strict_antenna:
	@test -f $(ANTENNA_GDS) || { echo "FAIL strict_antenna: no GDS $(ANTENNA_GDS)"; exit 1; }
	mkdir -p $(ANTENNA_DIR)
	rm -f $(ANTENNA_DIR)/antenna.lyrdb $(ANTENNA_DIR)/antenna.log
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	    -e "s|^ *script_dir = .*|script_dir = '$(KIT_DECKS)'|" $(KIT_DECKS)/antenna.drc > $(ANTENNA_DIR)/strict.drc
	@cmp -s $(KIT_DECKS)/antenna.drc $(ANTENNA_DIR)/strict.drc && { echo "FAIL strict_antenna: the deck was not changed"; exit 1; } || true
	/usr/bin/time -v -o $(ANTENNA_DIR)/time.txt $(KLAYOUT) -b -r $(ANTENNA_DIR)/strict.drc -rd input=$(abspath $(ANTENNA_GDS)) \
	  -rd topcell=maar_dc -rd threads=$(ANTENNA_THREADS) -rd report=$(abspath $(ANTENNA_DIR))/antenna.lyrdb > $(ANTENNA_DIR)/antenna.log 2>&1 \
	  || { tail -n 20 $(ANTENNA_DIR)/antenna.log; echo "FAIL strict_antenna: the deck stopped"; exit 1; }
	@grep -E "Elapsed|Maximum resident" $(ANTENNA_DIR)/time.txt
	python3 -B tests/antenna/strict_report.py $(ANTENNA_DIR)/antenna.lyrdb --deck $(ANTENNA_DIR)/strict.drc \
	  --log $(ANTENNA_DIR)/antenna.log --top maar_dc
