# ECO design-in sites

ECO_SITES = $(OPENROAD) -python -exit -threads 1 $(ROOT)/scripts/eco_sites.py

.PHONY: eco-sites test-eco-sites

# List and check the design-in of every routed level
eco-sites: final-psr_lane final-psr_hash final-psr_top
	$(ECO_SITES) psr_lane psr_hash psr_top --rst $(BUILD)/eco_sites.rst

# The check against a routed lane with a gate deleted and a tie opened
test-eco-sites: final-psr_lane
	OPENROAD=$(OPENROAD) $(ROOT)/scripts/test_eco_sites.sh $(psr_lane_RESULTS)/6_final.odb

# Copies of the sources with the ECO patches applied, in build/eco/sources
.PHONY: eco-sources
eco-sources:
	$(ROOT)/scripts/eco_sources.sh --out $(BUILD)/eco/sources

# The ECO runs against the base RTL, where each must fail
.PHONY: test-eco-bench
test-eco-bench:
	$(ROOT)/scripts/test_eco_bench.sh
