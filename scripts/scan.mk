# Scan flush targets

SCAN_MK_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
SCAN_THREADS ?= 3
scan_results = $(BUILD)/$(1)/results/asap7/$(1)/base

.PHONY: scan-flush-psr_lane scan-flush-psr_hash scan-flush-psr_top test-scan-flush

scan-flush-psr_lane: final-psr_lane
	$(PYTHON) $(SCAN_MK_DIR)/scan_flush.py psr_lane --threads $(SCAN_THREADS) --work $(BUILD)/scan/psr_lane \
	    --netlist $(call scan_results,psr_lane)/6_final.v --chains $(call scan_results,psr_lane)/scan_chains_clock.txt

scan-flush-psr_hash: final-psr_hash
	$(PYTHON) $(SCAN_MK_DIR)/scan_flush.py psr_hash --threads $(SCAN_THREADS) --work $(BUILD)/scan/psr_hash \
	    --netlist $(call scan_results,psr_hash)/6_final.v --chains $(call scan_results,psr_hash)/scan_chains_clock.txt

# The top orders its chains by clock leaf after the tree, as the partitions do
scan-flush-psr_top: final-psr_top final-psr_lane final-psr_hash
	$(PYTHON) $(SCAN_MK_DIR)/scan_flush.py psr_top --threads $(SCAN_THREADS) --work $(BUILD)/scan/psr_top \
	    --netlist $(call scan_results,psr_top)/6_final.v --chains $(call scan_results,psr_top)/scan_chains_clock.txt \
	    --lane-netlist $(call scan_results,psr_lane)/6_final.v \
	    --lane-chains $(call scan_results,psr_lane)/scan_chains_clock.txt \
	    --hash-netlist $(call scan_results,psr_hash)/6_final.v \
	    --hash-chains $(call scan_results,psr_hash)/scan_chains_clock.txt

test-scan-flush: final-psr_hash
	SCAN_TEST_WORK=$(BUILD)/scan/test SCAN_THREADS=$(SCAN_THREADS) PYTHON=$(PYTHON) $(SCAN_MK_DIR)/test_scan_flush.sh psr_hash \
	    $(call scan_results,psr_hash)/6_final.v $(call scan_results,psr_hash)/scan_chains_clock.txt
