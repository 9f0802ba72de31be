# Top of the ECO revision

# The patched top RTL is synthesized with the top's own settings as the
# reference of the equivalence check. The routed ECO runs on a copy of the
# routed base top, reads the ECO partitions' views and merges their GDS.
ECO_TOP_DIR = $(BUILD)/eco/psr_top
ECO_TOP_RESULTS = $(ECO_TOP_DIR)/results/asap7/psr_top/base
ECO_TOP_REPORTS = $(ECO_TOP_DIR)/reports/asap7/psr_top/base
ECO_TOP_STAMPS = $(ECO_TOP_DIR)/stamps
ECO_TOP_LANE_VIEWS ?= $(BUILD)/eco/psr_lane/views
ECO_TOP_HASH_VIEWS ?= $(BUILD)/eco/psr_hash/views
ECO_TOP_LANE_GDS ?= $(BUILD)/eco/psr_lane/results/asap7/psr_lane/base/6_final.gds
ECO_TOP_HASH_GDS ?= $(BUILD)/eco/psr_hash/results/asap7/psr_hash/base/6_final.gds
ECO_TOP_RTL = $(patsubst $(ROOT)/rtl/%,$(ECO_SOURCES)/ab/rtl/%,$(filter %.sv,$(TOP_SYNTH_INPUTS)))
# The routed ECO of the top reroutes and repairs the whole top, and takes
# the top's threads (see TOP_THREADS)
ECO_TOP_THREADS := $(TOP_THREADS)
ECO_TOP_ORFS = env -u MAKEFLAGS -u MFLAGS $(MAKE) --no-print-directory -C $(TOP_FLOW_HOME) \
    -f $(TOP_FLOW_HOME)/Makefile DESIGN_CONFIG=$(ROOT)/flow/psr_top/config.mk \
    WORK_HOME=$(ECO_TOP_DIR) NUM_CORES=$(ECO_TOP_THREADS) DONT_USE_CELLS='$(TOP_DONT_USE)' \
    LANE_VIEWS=$(ECO_TOP_LANE_VIEWS) HASH_VIEWS=$(ECO_TOP_HASH_VIEWS) VERILOG_FILES='$(ECO_TOP_RTL)' \
    ADDITIONAL_GDS='$(ECO_TOP_LANE_GDS) $(ECO_TOP_HASH_GDS)' GDS_ALLOW_EMPTY='fakeram.*'
ECO_TOP_VIEW_FILES = $(foreach corner,slow typical fast,$(ECO_TOP_LANE_VIEWS)/psr_lane_$(corner).lib \
        $(ECO_TOP_HASH_VIEWS)/psr_hash_$(corner).lib) \
    $(ECO_TOP_LANE_VIEWS)/psr_lane.lef $(ECO_TOP_HASH_VIEWS)/psr_hash.lef
ECO_TOP_FLOW = $(addprefix flow/psr_top/,eco_credits.tcl eco_refresh.tcl eco_cone.tcl eco_extract.tcl \
    eco_repair.tcl eco_shorts.tcl eco_swap.tcl eco_paths.tcl fastroute.tcl flow.sdc config.mk before_final_report.tcl final_report.tcl) \
    flow/psr_lane/eco_route.tcl constraints/psr_top_func.sdc
ECO_TOP_BASE = $(addprefix $(TOP_RESULTS)/,6_final.odb 6_final.sdc scan_chains_clock.txt power_sources.toml)

# The stage that makes the routed base top. A build whose base top comes
# from another checkout can set it empty, and so can one whose ECO
# partitions are built by another job.
ECO_TOP_BASE_STAGE ?= final-psr_top
ECO_TOP_PARTITION_STAGES ?= eco-views-psr_lane eco-views-psr_hash

# One ECO session of the top
eco_top_run = $(ECO_TOP_ORFS) run RUN_SCRIPT=$(ROOT)/flow/psr_top/$(1).tcl RUN_LOG_NAME_STEM=$(2)

.PHONY: eco-synth-psr_top eco-revision-psr_top eco-views-psr_top eco-scan-flush-psr_top

eco-synth-psr_top: $(ECO_SOURCES_STAGE)
	@$(STAGE) --label "psr_top ECO synthesis" --stamp $(ECO_TOP_STAMPS)/synth \
	    --inputs $(ECO_TOP_RTL) flow/psr_top/config.mk flow/psr_top/flow.sdc constraints/psr_top_func.sdc \
	        $(ECO_TOP_LANE_VIEWS)/psr_lane_slow.lib $(ECO_TOP_HASH_VIEWS)/psr_hash_slow.lib \
	    --outputs $(ECO_TOP_RESULTS)/1_2_yosys.v --settings "$(TOP_DONT_USE)" \
	    -- $(SHELL) -c "$(ECO_TOP_ORFS) clean_synth && $(ECO_TOP_ORFS) synth"

# Functional change of ECO a, then of ECO b, each with its own reroute,
# then the base's two repair rounds, its swap and its two hold rounds on the extracted layout, a
# reroute of the nets that the last route left shorted against a partition
# (flow/psr_top/eco_shorts.tcl), finishing, GDS and a report of the new
# paths at both corners. The design round reads the
# markers of the route before it from 5_route_drc.rpt, so ECO b's markers
# are copied there.
eco-revision-psr_top: eco-synth-psr_top $(ECO_TOP_BASE_STAGE) $(ECO_TOP_PARTITION_STAGES)
	@$(STAGE) --label "psr_top ECO revision" --stamp $(ECO_TOP_STAMPS)/final.done \
	    --after $(ECO_TOP_STAMPS)/synth \
	    --inputs $(ECO_TOP_BASE) $(ECO_TOP_FLOW) $(ECO_TOP_VIEW_FILES) $(ECO_TOP_LANE_GDS) $(ECO_TOP_HASH_GDS) \
	    --outputs $(foreach file,odb v spef gds,$(ECO_TOP_RESULTS)/6_final.$(file)) $(ECO_TOP_RESULTS)/scan_chains.txt \
	    --settings "$(TOP_DONT_USE) $(TOP_SWAP_SETTINGS)" \
	    -- $(SHELL) -c "mkdir -p $(ECO_TOP_RESULTS) $(ECO_TOP_REPORTS) && \
	        cp $(TOP_RESULTS)/6_final.odb $(ECO_TOP_RESULTS)/5_4_eco_base.odb && \
	        cp $(TOP_RESULTS)/6_final.sdc $(ECO_TOP_RESULTS)/5_4_eco_base.sdc && \
	        cp $(TOP_RESULTS)/6_final.sdc $(ECO_TOP_RESULTS)/5_route.sdc && \
	        cp $(TOP_RESULTS)/scan_chains_clock.txt $(ECO_TOP_RESULTS)/scan_chains_base.txt && \
	        cp $(TOP_RESULTS)/power_sources.toml $(ECO_TOP_RESULTS)/power_sources.toml && \
	        $(call eco_top_run,eco_credits,5_5_eco_credits) ECO_INPUT=5_4_eco_base.odb ECO_SDC=5_4_eco_base.sdc \
	            ECO_NETLIST=$(ECO_TOP_RESULTS)/1_2_yosys.v ECO_CHAINS=$(ECO_TOP_RESULTS)/scan_chains_base.txt \
	            ECO_CHAINS_OUTPUT=scan_chains_credits.txt ECO_CHANGE=5_5_eco_credits_change.odb \
	            ECO_OUTPUT=5_5_eco_credits.odb && \
	        $(call eco_top_run,eco_refresh,5_6_eco_refresh) ECO_INPUT=5_5_eco_credits.odb ECO_SDC=5_5_eco_credits.sdc \
	            ECO_NETLIST=$(ECO_TOP_RESULTS)/1_2_yosys.v ECO_CHAINS=$(ECO_TOP_RESULTS)/scan_chains_credits.txt \
	            ECO_CHAINS_OUTPUT=scan_chains.txt ECO_CHANGE=5_6_eco_refresh_change.odb \
	            ECO_OUTPUT=5_6_eco_refresh.odb && \
	        cp $(ECO_TOP_REPORTS)/5_6_eco_refresh_drc.rpt $(ECO_TOP_REPORTS)/5_route_drc.rpt && \
	        $(call eco_top_run,eco_extract,5_7_eco_extract) ECO_INPUT=5_6_eco_refresh.odb ECO_SPEF=5_7_eco.spef && \
	        $(call eco_top_run,eco_repair,5_8_eco_design) ECO_ROUND=design ECO_INPUT=5_6_eco_refresh.odb \
	            ECO_BASE_ODB=5_4_eco_base.odb \
	            ECO_SPEF=5_7_eco.spef ECO_OUTPUT=5_8_eco_design.odb && \
	        $(call eco_top_run,eco_extract,5_9_eco_extract) ECO_INPUT=5_8_eco_design.odb ECO_SPEF=5_9_eco.spef && \
	        $(call eco_top_run,eco_repair,5_10_eco_timing) ECO_ROUND=timing ECO_INPUT=5_8_eco_design.odb \
	            ECO_BASE_ODB=5_4_eco_base.odb \
	            ECO_SPEF=5_9_eco.spef ECO_OUTPUT=5_10_eco_timing.odb && \
	        $(call eco_top_run,eco_extract,5_11_eco_extract) ECO_INPUT=5_10_eco_timing.odb ECO_SPEF=5_11_eco.spef && \
	        $(call eco_top_run,eco_swap,5_12_eco_swap) ECO_INPUT=5_10_eco_timing.odb ECO_SPEF=5_11_eco.spef \
	            ECO_OUTPUT=5_12_eco_swap.odb $(TOP_SWAP_SETTINGS) && \
	        $(call eco_top_run,eco_repair,5_13_eco_hold) ECO_ROUND=hold ECO_INPUT=5_12_eco_swap.odb \
	            ECO_BASE_ODB=5_4_eco_base.odb ECO_SPEF=5_11_eco.spef ECO_OUTPUT=5_13_eco_hold.odb && \
	        $(call eco_top_run,eco_extract,5_14_eco_extract) ECO_INPUT=5_13_eco_hold.odb ECO_SPEF=5_14_eco.spef && \
	        $(call eco_top_run,eco_repair,5_15_eco_hold) ECO_ROUND=hold ECO_INPUT=5_13_eco_hold.odb \
	            ECO_BASE_ODB=5_4_eco_base.odb ECO_SPEF=5_14_eco.spef ECO_OUTPUT=5_15_eco_hold.odb && \
	        $(call eco_top_run,eco_shorts,5_16_eco_shorts) ECO_INPUT=5_15_eco_hold.odb \
	            ECO_MARKERS='5_4_eco_timing_drc.rpt 5_4_eco_hold_drc.rpt' ECO_OUTPUT=5_route.odb && \
	        $(ECO_TOP_ORFS) do-finish && $(ECO_TOP_ORFS) do-gds && \
	        $(call eco_top_run,eco_paths,6_eco_paths)"

# LEF and one Liberty file per corner, written by the top's own rules
eco-views-psr_top: eco-revision-psr_top
	@$(MAKE) --no-print-directory views-psr_top TOP_WORK=$(ECO_TOP_DIR) \
	    LANE_VIEWS=$(ECO_TOP_LANE_VIEWS) HASH_VIEWS=$(ECO_TOP_HASH_VIEWS)

# Shift simulation of every chain of the ECO netlist, with the ECO
# partitions' netlists and chains
ECO_TOP_LANE_RESULTS ?= $(BUILD)/eco/psr_lane/results/asap7/psr_lane/base
ECO_TOP_HASH_RESULTS ?= $(BUILD)/eco/psr_hash/results/asap7/psr_hash/base

eco-scan-flush-psr_top: eco-revision-psr_top
	$(PYTHON) $(ROOT)/scripts/scan_flush.py psr_top --threads $(SCAN_THREADS) --work $(BUILD)/eco/psr_top_scan \
	    --netlist $(ECO_TOP_RESULTS)/6_final.v --chains $(ECO_TOP_RESULTS)/scan_chains.txt \
	    --lane-netlist $(ECO_TOP_LANE_RESULTS)/6_final.v --lane-chains $(ECO_TOP_LANE_RESULTS)/scan_chains_clock.txt \
	    --hash-netlist $(ECO_TOP_HASH_RESULTS)/6_final.v --hash-chains $(ECO_TOP_HASH_RESULTS)/scan_chains_clock.txt
