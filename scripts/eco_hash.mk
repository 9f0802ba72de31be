# Hash partition of the ECO revision

# The patched RTL is synthesized with the partition's own settings as the
# reference of the equivalence check. The routed ECO runs on a copy of the
# routed base hash partition and ends in the same finishing and views.
ECO_HASH_DIR = $(BUILD)/eco/psr_hash
ECO_HASH_RESULTS = $(ECO_HASH_DIR)/results/asap7/psr_hash/base
ECO_HASH_STAMPS = $(ECO_HASH_DIR)/stamps
ECO_HASH_RTL = $(patsubst $(ROOT)/rtl/%,$(ECO_SOURCES)/ab/rtl/%,$(psr_hash_RTL))
ECO_HASH_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
    DESIGN_CONFIG=$(ROOT)/flow/psr_hash/config.mk PSR_ROOT=$(ROOT) WORK_HOME=$(ECO_HASH_DIR) \
    NUM_CORES=$(ECO_THREADS) DONT_USE_CELLS='$(DONT_USE_CELLS)' PSR_RTL='$(ECO_HASH_RTL)'
ECO_HASH_FLOW = flow/psr_hash/eco_refresh.tcl \
    $(addprefix flow/psr_lane/,eco_route.tcl eco_extract.tcl eco_repair.tcl)
ECO_HASH_BASE = $(addprefix $(psr_hash_RESULTS)/,6_final.odb 6_final.sdc scan_chains_clock.txt)

# The stage that makes the routed base hash partition. A build whose base
# comes from another checkout can set it empty.
ECO_HASH_BASE_STAGE ?= final-psr_hash

# Hold and setup margins of the ECO's repair, in ps
ECO_HASH_HOLD_MARGIN = 8
ECO_HASH_SETUP_MARGIN = 10

# One ECO session of the hash partition
eco_hash_run = $(ECO_HASH_ORFS) run RUN_SCRIPT=$(ROOT)/flow/$(1).tcl RUN_LOG_NAME_STEM=$(2)

.PHONY: eco-synth-psr_hash eco-revision-psr_hash eco-views-psr_hash eco-scan-flush-psr_hash

# Reference of the equivalence check
# ABC maps the CRC engines' XOR trees differently after any change of the
# RTL, and the proof of those trees against the routed base's does not end.
# The reference is therefore the base synthesis with the cones of the new
# and changed registers taken from the synthesis of the patched RTL.
ECO_HASH_REGISTERS = 'refresh\$$_SDFF_PP0_' 'u_frame.force_request\$$_SDFFE_PP1P_'

eco-synth-psr_hash: $(ECO_SOURCES_STAGE) $(if $(ECO_HASH_BASE_STAGE),synth-psr_hash)
	@$(STAGE) --label "psr_hash ECO synthesis" --stamp $(ECO_HASH_STAMPS)/synth \
	    --inputs $(ECO_HASH_RTL) flow/psr_hash/config.mk flow/common/partition.mk \
	        constraints/psr_hash_flow.sdc constraints/psr_hash_func.sdc \
	        $(psr_hash_RESULTS)/1_2_yosys.v scripts/eco_reference.py \
	    --outputs $(ECO_HASH_RESULTS)/1_2_yosys.v $(ECO_HASH_RESULTS)/eco_reference.v \
	    --settings "$(DONT_USE_CELLS) $(ECO_HASH_REGISTERS)" \
	    -- $(SHELL) -c "$(ECO_HASH_ORFS) clean_synth && $(ECO_HASH_ORFS) synth && \
	        $(PYTHON) $(ROOT)/scripts/eco_reference.py --base $(psr_hash_RESULTS)/1_2_yosys.v \
	            --revision $(ECO_HASH_RESULTS)/1_2_yosys.v --registers $(ECO_HASH_REGISTERS) \
	            --out $(ECO_HASH_RESULTS)/eco_reference.v"

# Functional change with its own reroute, then a repair of hold and setup
# on the extracted layout, finishing and GDS
eco-revision-psr_hash: eco-synth-psr_hash $(ECO_HASH_BASE_STAGE)
	@$(STAGE) --label "psr_hash ECO revision" --stamp $(ECO_HASH_STAMPS)/revision \
	    --after $(psr_hash_STAMPS)/final \
	    --inputs $(ECO_HASH_BASE) $(ECO_HASH_FLOW) $(psr_hash_BACKEND) flow/common/final_report.tcl \
	    --outputs $(foreach file,odb v spef gds,$(ECO_HASH_RESULTS)/6_final.$(file)) \
	        $(ECO_HASH_RESULTS)/scan_chains_clock.txt $(ECO_HASH_RESULTS)/power_sources.toml \
	    --settings "$(DONT_USE_CELLS) $(ECO_HASH_HOLD_MARGIN) $(ECO_HASH_SETUP_MARGIN)" \
	    -- $(SHELL) -c "mkdir -p $(ECO_HASH_RESULTS) && \
	        cp $(psr_hash_RESULTS)/power_sources.toml $(ECO_HASH_RESULTS)/power_sources.toml && \
	        cp $(psr_hash_RESULTS)/6_final.odb $(ECO_HASH_RESULTS)/5_4_eco_base.odb && \
	        cp $(psr_hash_RESULTS)/6_final.sdc $(ECO_HASH_RESULTS)/5_4_eco_base.sdc && \
	        cp $(psr_hash_RESULTS)/scan_chains_clock.txt $(ECO_HASH_RESULTS)/scan_chains_base.txt && \
	        $(call eco_hash_run,psr_hash/eco_refresh,5_5_eco_refresh) ECO_INPUT=5_4_eco_base.odb \
	            ECO_SDC=5_4_eco_base.sdc ECO_CHAINS=$(ECO_HASH_RESULTS)/scan_chains_base.txt \
	            ECO_CHANGE=5_5_eco_change.odb ECO_OUTPUT=5_5_eco_refresh.odb && \
	        $(call eco_hash_run,psr_lane/eco_extract,5_6_eco_extract) ECO_INPUT=5_5_eco_refresh.odb \
	            ECO_SPEF=5_6_eco.spef && \
	        $(call eco_hash_run,psr_lane/eco_repair,5_7_eco_repair) ECO_INPUT=5_5_eco_refresh.odb \
	            ECO_SPEF=5_6_eco.spef ECO_OUTPUT=5_7_eco_repair.odb \
	            ECO_HOLD_MARGIN=$(ECO_HASH_HOLD_MARGIN) ECO_SETUP_MARGIN=$(ECO_HASH_SETUP_MARGIN) && \
	        cp $(ECO_HASH_RESULTS)/5_7_eco_repair.odb $(ECO_HASH_RESULTS)/5_route.odb && \
	        cp $(ECO_HASH_RESULTS)/5_7_eco_repair.sdc $(ECO_HASH_RESULTS)/5_route.sdc && \
	        $(ECO_HASH_ORFS) do-finish && $(ECO_HASH_ORFS) do-gds"

# LEF and one Liberty file per corner, each corner in a session of its own
eco_hash_view = $(ECO_HASH_ORFS) run RUN_SCRIPT=$(ROOT)/flow/common/write_views.tcl RUN_LOG_NAME_STEM=views_$(1) \
    PSR_VIEW_CORNER=$(1) PSR_VIEW_DB=$(ECO_HASH_RESULTS)/6_final.odb PSR_VIEWS_DIR=$(ECO_HASH_DIR)/views

eco-views-psr_hash: eco-revision-psr_hash
	@$(STAGE) --label "psr_hash ECO views" --stamp $(ECO_HASH_STAMPS)/views \
	    --after $(ECO_HASH_STAMPS)/revision \
	    --inputs flow/common/write_views.tcl flow/common/view_tables.py constraints/psr_hash_views.sdc constraints/psr_hash_func.sdc \
	    --outputs $(foreach corner,slow typical fast,$(ECO_HASH_DIR)/views/psr_hash_$(corner).lib) \
	        $(ECO_HASH_DIR)/views/psr_hash.lef \
	    -- $(SHELL) -c "$(call eco_hash_view,slow) && $(call eco_hash_view,typical) && \
	        $(call eco_hash_view,fast)"

# Shift simulation of every chain of the ECO netlist
eco-scan-flush-psr_hash: eco-revision-psr_hash
	$(PYTHON) $(ROOT)/scripts/scan_flush.py psr_hash --threads $(SCAN_THREADS) --work $(BUILD)/eco/psr_hash_scan \
	    --netlist $(ECO_HASH_RESULTS)/6_final.v --chains $(ECO_HASH_RESULTS)/scan_chains_clock.txt
