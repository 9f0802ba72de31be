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
ECO_SOURCES ?= $(BUILD)/eco/sources

# The stage that makes the copies. A caller that made them already, and
# runs several ECO stages side by side, sets it empty.
ECO_SOURCES_STAGE ?= eco-sources

.PHONY: eco-sources
eco-sources:
	$(ROOT)/scripts/eco_sources.sh --out $(ECO_SOURCES)

# Lane of the ECO revision
# The patched RTL is synthesized with the lane's own settings as the
# reference of the equivalence check. The routed ECO runs on a copy of the
# routed base lane and ends in the same finishing and views as the base.
ECO_THREADS := 4
# The lane's ECO reroutes a lane, as long a route as the lane's own, and
# takes the lane's threads (see psr_lane_THREADS)
ECO_LANE_THREADS := $(psr_lane_THREADS)
ECO_LANE_DIR = $(BUILD)/eco/psr_lane
ECO_LANE_RESULTS = $(ECO_LANE_DIR)/results/asap7/psr_lane/base
ECO_LANE_STAMPS = $(ECO_LANE_DIR)/stamps
ECO_LANE_RTL = $(patsubst $(ROOT)/rtl/%,$(ECO_SOURCES)/ab/rtl/%,$(psr_lane_RTL))
ECO_LANE_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
    DESIGN_CONFIG=$(ROOT)/flow/psr_lane/config.mk PSR_ROOT=$(ROOT) WORK_HOME=$(ECO_LANE_DIR) \
    NUM_CORES=$(ECO_LANE_THREADS) DONT_USE_CELLS='$(DONT_USE_CELLS)' PSR_RTL='$(ECO_LANE_RTL)'
ECO_LANE_FLOW = $(addprefix flow/psr_lane/,eco_arbiter.tcl eco_route.tcl eco_extract.tcl eco_repair.tcl)
ECO_LANE_BASE = $(addprefix $(psr_lane_RESULTS)/,6_final.odb 6_final.sdc scan_chains_clock.txt)

# The stage that makes the routed base lane. A build whose base lane comes
# from another checkout can set it empty, so that make leaves that lane be.
ECO_LANE_BASE_STAGE ?= final-psr_lane

# Hold and setup margins of the ECO's repair, in ps
ECO_LANE_HOLD_MARGIN = 8
ECO_LANE_SETUP_MARGIN = 10

# One ECO session of the lane
eco_lane_run = $(ECO_LANE_ORFS) run RUN_SCRIPT=$(ROOT)/flow/psr_lane/$(1).tcl RUN_LOG_NAME_STEM=$(2)

.PHONY: eco-synth-psr_lane eco-revision-psr_lane eco-views-psr_lane eco-scan-flush-psr_lane

eco-synth-psr_lane: $(ECO_SOURCES_STAGE)
	@$(STAGE) --label "psr_lane ECO synthesis" --stamp $(ECO_LANE_STAMPS)/synth \
	    --inputs $(ECO_LANE_RTL) flow/psr_lane/config.mk flow/common/partition.mk \
	        constraints/psr_lane_flow.sdc constraints/psr_lane_func.sdc \
	    --outputs $(ECO_LANE_RESULTS)/1_2_yosys.v --settings "$(DONT_USE_CELLS)" \
	    -- $(SHELL) -c "$(ECO_LANE_ORFS) clean_synth && $(ECO_LANE_ORFS) synth"

# Functional change with its own reroute, then a repair of hold and setup
# on the extracted layout, finishing and GDS
# The grid is frozen, so the base's power sources serve the ECO.
eco-revision-psr_lane: eco-synth-psr_lane $(ECO_LANE_BASE_STAGE)
	@$(STAGE) --label "psr_lane ECO revision" --stamp $(ECO_LANE_STAMPS)/revision \
	    --after $(psr_lane_STAMPS)/final \
	    --inputs $(ECO_LANE_BASE) $(ECO_LANE_FLOW) $(psr_lane_BACKEND) flow/common/final_report.tcl \
	    --outputs $(foreach file,odb v spef gds,$(ECO_LANE_RESULTS)/6_final.$(file)) \
	        $(ECO_LANE_RESULTS)/scan_chains_clock.txt $(ECO_LANE_RESULTS)/power_sources.toml \
	    --settings "$(DONT_USE_CELLS) $(ECO_LANE_HOLD_MARGIN) $(ECO_LANE_SETUP_MARGIN) threads=$(ECO_LANE_THREADS)" \
	    -- $(SHELL) -c "mkdir -p $(ECO_LANE_RESULTS) && \
	        cp $(psr_lane_RESULTS)/6_final.odb $(ECO_LANE_RESULTS)/5_4_eco_base.odb && \
	        cp $(psr_lane_RESULTS)/6_final.sdc $(ECO_LANE_RESULTS)/5_4_eco_base.sdc && \
	        cp $(psr_lane_RESULTS)/scan_chains_clock.txt $(ECO_LANE_RESULTS)/scan_chains_base.txt && \
	        cp $(psr_lane_RESULTS)/power_sources.toml $(ECO_LANE_RESULTS)/power_sources.toml && \
	        $(call eco_lane_run,eco_arbiter,5_5_eco_arbiter) ECO_INPUT=5_4_eco_base.odb \
	            ECO_SDC=5_4_eco_base.sdc ECO_CHAINS=$(ECO_LANE_RESULTS)/scan_chains_base.txt \
	            ECO_CHANGE=5_5_eco_change.odb ECO_OUTPUT=5_5_eco_arbiter.odb && \
	        $(call eco_lane_run,eco_extract,5_6_eco_extract) ECO_INPUT=5_5_eco_arbiter.odb \
	            ECO_SPEF=5_6_eco.spef && \
	        $(call eco_lane_run,eco_repair,5_7_eco_repair) ECO_INPUT=5_5_eco_arbiter.odb \
	            ECO_SPEF=5_6_eco.spef ECO_OUTPUT=5_7_eco_repair.odb \
	            ECO_HOLD_MARGIN=$(ECO_LANE_HOLD_MARGIN) ECO_SETUP_MARGIN=$(ECO_LANE_SETUP_MARGIN) && \
	        cp $(ECO_LANE_RESULTS)/5_7_eco_repair.odb $(ECO_LANE_RESULTS)/5_route.odb && \
	        cp $(ECO_LANE_RESULTS)/5_7_eco_repair.sdc $(ECO_LANE_RESULTS)/5_route.sdc && \
	        $(ECO_LANE_ORFS) do-finish && $(ECO_LANE_ORFS) do-gds"

# LEF and one Liberty file per corner, each corner in a session of its own
eco_lane_view = $(ECO_LANE_ORFS) run RUN_SCRIPT=$(ROOT)/flow/common/write_views.tcl RUN_LOG_NAME_STEM=views_$(1) \
    PSR_VIEW_CORNER=$(1) PSR_VIEW_DB=$(ECO_LANE_RESULTS)/6_final.odb PSR_VIEWS_DIR=$(ECO_LANE_DIR)/views

eco-views-psr_lane: eco-revision-psr_lane
	@$(STAGE) --label "psr_lane ECO views" --stamp $(ECO_LANE_STAMPS)/views \
	    --after $(ECO_LANE_STAMPS)/revision \
	    --inputs flow/common/write_views.tcl flow/common/view_tables.py constraints/psr_lane_views.sdc constraints/psr_lane_func.sdc \
	    --outputs $(foreach corner,slow typical fast,$(ECO_LANE_DIR)/views/psr_lane_$(corner).lib) \
	        $(ECO_LANE_DIR)/views/psr_lane.lef \
	    -- $(SHELL) -c "$(call eco_lane_view,slow) && $(call eco_lane_view,typical) && \
	        $(call eco_lane_view,fast)"

# Shift simulation of every chain of the ECO netlist
eco-scan-flush-psr_lane: eco-revision-psr_lane
	$(PYTHON) $(ROOT)/scripts/scan_flush.py psr_lane --threads $(SCAN_THREADS) --work $(BUILD)/eco/psr_lane_scan \
	    --netlist $(ECO_LANE_RESULTS)/6_final.v --chains $(ECO_LANE_RESULTS)/scan_chains_clock.txt

# The ECO runs against the base RTL, where each must fail
.PHONY: test-eco-bench
test-eco-bench:
	$(ROOT)/scripts/test_eco_bench.sh

# Own checks of the ECO revision
# The targets, flat timing and four-state checks run on the ECO results
# in build/eco. The ECO keeps the base's placement, so utilization is
# judged on the base's placed database, where the specification defines it.
ECO_RESULTS = $(BUILD)/eco/$(1)/results/asap7/$(1)/base

.PHONY: eco-check-targets-psr_lane eco-check-targets-psr_hash eco-check-targets-psr_top eco-flat-timing eco-xcheck eco-read-lead

eco-check-targets-psr_lane eco-check-targets-psr_hash: eco-check-targets-%:
	$(CHECK_TARGETS) $* --threads $(TARGETS_THREADS) --db $(call ECO_RESULTS,$*)/6_final.odb \
	    --placed $($*_RESULTS)/3_place.odb

eco-check-targets-psr_top:
	$(CHECK_TARGETS) psr_top --threads $(TARGETS_THREADS) --db $(call ECO_RESULTS,psr_top)/6_final.odb \
	    --placed $(call scan_results,psr_top)/3_place.odb \
	    --partition-db psr_lane=$(call ECO_RESULTS,psr_lane)/6_final.odb \
	    --partition-db psr_hash=$(call ECO_RESULTS,psr_hash)/6_final.odb

eco-flat-timing:
	$(PYTHON) scripts/flat_timing.py --build $(BUILD)/eco --out $(BUILD)/eco/flat_timing

# The four-state simulation reads the patched RTL of the revision tree
eco-xcheck:
	$(ECO_SOURCES)/ab/scripts/xcheck.sh --work $(BUILD)/eco/xcheck

# The read lead check runs the revision's bench on its patched RTL
eco-read-lead:
	$(ECO_SOURCES)/ab/scripts/read_lead.sh --work $(BUILD)/eco/read_lead
