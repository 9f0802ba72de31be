# Hand-off views

ECO_BUILD ?= $(BUILD)/eco
HANDOFF = $(PYTHON) $(ROOT)/scripts/handoff.py --openroad $(OPENROAD) --threads $(NUM_CORES)

.PHONY: handoff handoff-base handoff-eco

handoff: handoff-base handoff-eco

# Base revision
handoff-base: views-psr_top
	$(HANDOFF) --revision base --build $(BUILD) --signoff $(BUILD)/signoff --out $(BUILD)/handoff/base

# ECO revision
# The top's views are written only once the ECO top is routed. Until then
# the assembly lists them with every other missing view and fails.
handoff-eco:
	@if [ -f $(ECO_BUILD)/psr_top/results/asap7/psr_top/base/6_final.odb ]; then \
	    $(MAKE) --no-print-directory views-psr_top TOP_WORK=$(ECO_BUILD)/psr_top \
	        LANE_VIEWS=$(ECO_BUILD)/psr_lane/views HASH_VIEWS=$(ECO_BUILD)/psr_hash/views || exit 1; \
	fi
	$(HANDOFF) --revision eco --build $(ECO_BUILD) --signoff $(ECO_BUILD)/signoff --out $(BUILD)/handoff/eco
