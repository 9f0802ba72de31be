# Caruaru-PSR build

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD := $(ROOT)/build
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
OPENROAD ?= openroad
NUM_CORES ?= 4

# Threads of each partition's flow
# The flows repeat exactly at a fixed thread count, which is part of each
# stage's settings. The lane is the longest flow of make signoff (8,633 s
# to GDS at four threads in run s18, two hours of it in detailed routing,
# while the hash partition beside it ends after 3,752 s), so it takes eight.
# At eight threads (run lane8-s19) the lane's detailed route took 48 min,
# and its final DEF, and that of its ECO revision, were byte for byte those
# of run s18 at four.
psr_lane_THREADS ?= 8
psr_hash_THREADS ?= 4
STAGE := $(PYTHON) $(ROOT)/flow/common/stage.py

PARTITIONS := psr_lane psr_hash

# DFFHQx4 has no scan twin, so synthesis maps to DFFHQN. The platform sets
# this list itself, so it must come from the command line of the flow.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

.PHONY: all synth floorplan globalplace place check image cts route final views
all: place
synth: $(addprefix synth-,$(PARTITIONS))
floorplan: $(addprefix floorplan-,$(PARTITIONS))
globalplace: $(addprefix globalplace-,$(PARTITIONS))
place: $(addprefix place-,$(PARTITIONS))
check: $(addprefix check-,$(PARTITIONS))
image: $(addprefix image-,$(PARTITIONS))
cts: $(addprefix cts-,$(PARTITIONS))
route: $(addprefix route-,$(PARTITIONS))
final: $(addprefix final-,$(PARTITIONS))
views: $(addprefix views-,$(PARTITIONS))

# Constraint check of one mode after global placement
check_mode = RUN_SCRIPT=$(ROOT)/flow/common/check_constraints.tcl PSR_MODE=$(1) RUN_LOG_NAME_STEM=3_3_check_$(1)

# Timing view of one corner, in a session of its own
view_corner = $($(1)_ORFS) run RUN_SCRIPT=$(ROOT)/flow/common/write_views.tcl RUN_LOG_NAME_STEM=views_$(2) \
    PSR_VIEW_CORNER=$(2) PSR_VIEW_DB=$($(1)_VIEW_DB) PSR_VIEWS_DIR=$($(1)_VIEWS)

# Flow of one partition
# $(1) is the partition. $(1)_RTL overrides its sources and $(1)_PARAMS
# its top-level parameters, as the CANDIDATES study does.
define partition_flow

$(1)_RTL ?= $$(sort $$(wildcard $(ROOT)/rtl/$(1)*.sv)) $(ROOT)/rtl/psr_sram.sv $(ROOT)/rtl/psr_clock_gate.sv
$(1)_DIR ?= $(BUILD)/$(1)
$(1)_RESULTS = $$($(1)_DIR)/results/asap7/$(1)/base
$(1)_ORFS = $$(MAKE) --no-print-directory -C $(FLOW_HOME) \
    DESIGN_CONFIG=$(ROOT)/flow/$(1)/config.mk PSR_ROOT=$(ROOT) WORK_HOME=$$($(1)_DIR) \
    NUM_CORES=$$($(1)_THREADS) DONT_USE_CELLS='$(DONT_USE_CELLS)' \
    PSR_RTL='$$(abspath $$($(1)_RTL))' VERILOG_TOP_PARAMS='$$($(1)_PARAMS)'
$(1)_SETTINGS = $(DONT_USE_CELLS) $$($(1)_PARAMS) threads=$$($(1)_THREADS)
$(1)_STAMPS = $$($(1)_DIR)/stamps

.PHONY: synth-$(1) floorplan-$(1) globalplace-$(1) place-$(1) check-$(1) check-floorplan-$(1) image-$(1)

synth-$(1):
	@$(STAGE) --label "$(1) synthesis" --stamp $$($(1)_STAMPS)/synth \
	    --inputs $$($(1)_RTL) flow/$(1)/config.mk flow/common/partition.mk \
	        constraints/$(1)_flow.sdc constraints/$(1)_func.sdc \
	    --outputs $$($(1)_RESULTS)/1_synth.odb --settings "$$($(1)_SETTINGS)" \
	    -- $$(SHELL) -c "$$($(1)_ORFS) clean_synth && $$($(1)_ORFS) synth"

floorplan-$(1): synth-$(1)
	@$(STAGE) --label "$(1) floorplan" --stamp $$($(1)_STAMPS)/floorplan \
	    --after $$($(1)_STAMPS)/synth \
	    --inputs flow/$(1)/config.mk flow/$(1)/floorplan.tcl flow/$(1)/pins.txt \
	        flow/common/partition.mk flow/common/floorplan.tcl flow/common/scan_swap.tcl \
	        flow/common/pdn.tcl flow/common/power_sources.tcl \
	    --outputs $$($(1)_RESULTS)/2_floorplan.odb --settings "$$($(1)_SETTINGS)" \
	    -- $$($(1)_ORFS) do-floorplan

globalplace-$(1): floorplan-$(1)
	@$(STAGE) --label "$(1) global placement" --stamp $$($(1)_STAMPS)/globalplace \
	    --after $$($(1)_STAMPS)/floorplan \
	    --inputs flow/$(1)/config.mk flow/common/partition.mk flow/common/scan_stitch.tcl \
	        flow/common/after_global_place.tcl flow/common/check_constraints.tcl \
	        constraints/$(1)_flow.sdc constraints/$(1)_func.sdc constraints/$(1)_shift.sdc \
	    --outputs $$($(1)_RESULTS)/3_3_place_gp.odb --settings "$$($(1)_SETTINGS)" \
	    -- $$(SHELL) -c "$$($(1)_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp && \
	        $$($(1)_ORFS) run $$(call check_mode,flow) && \
	        $$($(1)_ORFS) run $$(call check_mode,func) && \
	        $$($(1)_ORFS) run $$(call check_mode,shift)"

place-$(1): globalplace-$(1)
	@$(STAGE) --label "$(1) placement" --stamp $$($(1)_STAMPS)/place \
	    --after $$($(1)_STAMPS)/globalplace \
	    --inputs flow/$(1)/config.mk flow/common/partition.mk flow/common/repair_timing.tcl \
	        flow/common/place_report.tcl \
	    --outputs $$($(1)_RESULTS)/3_place.odb --settings "$$($(1)_SETTINGS)" \
	    -- $$($(1)_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

check-$(1) check-floorplan-$(1): place-$(1)
	$(OPENROAD) -python -exit scripts/check_floorplan.py $(1) --db $$($(1)_RESULTS)/3_place.odb

# Clock tree, routing and finishing
$(1)_BACKEND = flow/$(1)/config.mk flow/common/backend.mk constraints/$(1)_flow.sdc constraints/$(1)_func.sdc

.PHONY: cts-$(1) route-$(1) eco-$(1) final-$(1) picture-$(1)
cts-$(1): place-$(1)
	@$(STAGE) --label "$(1) clock tree" --stamp $$($(1)_STAMPS)/cts \
	    --after $$($(1)_STAMPS)/place \
	    --inputs $$($(1)_BACKEND) flow/common/floorplan.tcl flow/common/before_clock_tree.tcl \
	        flow/common/after_clock_tree.tcl flow/common/scan_reorder.tcl \
	    --outputs $$($(1)_RESULTS)/4_cts.odb --settings "$$($(1)_SETTINGS)" \
	    -- $$($(1)_ORFS) do-cts

route-$(1): cts-$(1)
	@$(STAGE) --label "$(1) routing" --stamp $$($(1)_STAMPS)/route \
	    --after $$($(1)_STAMPS)/cts \
	    --inputs $$($(1)_BACKEND) flow/common/before_global_route.tcl flow/common/route_report.tcl \
	    --outputs $$($(1)_RESULTS)/5_route.odb --settings "$$($(1)_SETTINGS)" \
	    -- $$($(1)_ORFS) do-route

# Timing ECO on the routed database: cells of the last setup misses swap
# to SLVT, which keeps every wire
eco-$(1): route-$(1)
	@$(STAGE) --label "$(1) timing ECO" --stamp $$($(1)_STAMPS)/eco \
	    --after $$($(1)_STAMPS)/route \
	    --inputs $$($(1)_BACKEND) flow/common/eco_find.tcl flow/common/eco_apply.tcl \
	    --outputs $$($(1)_RESULTS)/eco_swaps.txt $$($(1)_RESULTS)/5_route.odb \
	    --settings "$$($(1)_SETTINGS)" \
	    -- $$(SHELL) -c "$$($(1)_ORFS) run RUN_SCRIPT=$(ROOT)/flow/common/eco_find.tcl \
	            RUN_LOG_NAME_STEM=5_4_eco_find && \
	        $$($(1)_ORFS) run RUN_SCRIPT=$(ROOT)/flow/common/eco_apply.tcl RUN_LOG_NAME_STEM=5_5_eco_apply"

final-$(1): eco-$(1)
	@$(STAGE) --label "$(1) finishing" --stamp $$($(1)_STAMPS)/final \
	    --after $$($(1)_STAMPS)/eco \
	    --inputs $$($(1)_BACKEND) flow/common/final_report.tcl \
	    --outputs $$(foreach file,odb def spef gds,$$($(1)_RESULTS)/6_final.$$(file)) \
	    --settings "$$($(1)_SETTINGS)" \
	    -- $$(SHELL) -c "$$($(1)_ORFS) do-finish && $$($(1)_ORFS) do-gds"

picture-$(1): final-$(1)
	@$(STAGE) --label "$(1) routed picture" --stamp $$($(1)_STAMPS)/picture \
	    --after $$($(1)_STAMPS)/final --inputs flow/common/layout_image.tcl \
	    --outputs $$($(1)_DIR)/pictures/$(1)_route.png \
	    -- env PSR_IMAGE_DB=$$($(1)_RESULTS)/6_final.odb PSR_IMAGE=$$($(1)_DIR)/pictures/$(1)_route.png \
	        $(OPENROAD) -no_init -exit flow/common/layout_image.tcl

# Abstract and timing views for the top, from the final database once it
# exists and from the placed one before that
$(1)_VIEWS = $$($(1)_DIR)/views
$(1)_VIEW_DB = $$(firstword $$(wildcard $$($(1)_RESULTS)/6_final.odb) $$($(1)_RESULTS)/3_place.odb)
$(1)_VIEW_STAGE = $$(if $$(wildcard $$($(1)_RESULTS)/6_final.odb),final,place)

.PHONY: views-$(1)
views-$(1): $$($(1)_VIEW_STAGE)-$(1)
	@$(STAGE) --label "$(1) views" --stamp $$($(1)_STAMPS)/views \
	    --after $$($(1)_STAMPS)/$$($(1)_VIEW_STAGE) \
	    --inputs flow/common/write_views.tcl flow/common/view_tables.py constraints/$(1)_views.sdc constraints/$(1)_func.sdc \
	    --outputs $$(foreach corner,slow typical fast,$$($(1)_VIEWS)/$(1)_$$(corner).lib) $$($(1)_VIEWS)/$(1).lef \
	    -- $$(SHELL) -c "$$(call view_corner,$(1),slow) && $$(call view_corner,$(1),typical) && \
	        $$(call view_corner,$(1),fast)"

image-$(1): place-$(1)
	@$(STAGE) --label "$(1) picture" --stamp $$($(1)_STAMPS)/image \
	    --after $$($(1)_STAMPS)/place --inputs flow/common/layout_image.tcl \
	    --outputs $$($(1)_DIR)/pictures/$(1)_place.png \
	    -- env PSR_IMAGE_DB=$$($(1)_RESULTS)/3_place.odb PSR_IMAGE=$$($(1)_DIR)/pictures/$(1)_place.png \
	        $(OPENROAD) -no_init -exit flow/common/layout_image.tcl

endef

$(foreach partition,$(PARTITIONS),$(eval $(call partition_flow,$(partition))))

# Early sign-off of the constraints, on the placed lane and on the hash
# partition's netlist, which CI does not place
.PHONY: early-psr_lane early-psr_hash place-psr_lane-ci ci check-cases
early-psr_lane: place-psr_lane
	signoff run signoff/psr_lane.toml --early $(psr_lane_RESULTS)/3_place.odb --out $(BUILD)/ci/psr_lane-early

early-psr_hash: synth-psr_hash
	signoff run signoff/psr_hash.toml --early $(psr_hash_RESULTS)/1_2_yosys.v --out $(BUILD)/ci/psr_hash-early

# Flow of the main partition in CI
place-psr_lane-ci: globalplace-psr_lane

# Landing checks
ci:
	scripts/ci.sh

# Testbench vectors, rebuilt and compared with the committed ones
check-cases:
	rm -rf $(BUILD)/ci/cases
	mkdir -p $(BUILD)/ci/cases
	$(PYTHON) model/gen_cases.py --out $(BUILD)/ci/cases
	cd tests/cases && for file in *.hex; do cmp $$file $(BUILD)/ci/cases/$$file || exit 1; done
	cd $(BUILD)/ci/cases && for file in *.hex; do test -f $(ROOT)/tests/cases/$$file || { echo "$$file is not committed"; exit 1; }; done

# Lane size for each value of CANDIDATES, synthesis only
.PHONY: candidates-psr_lane cells test-check
candidates-psr_lane:
	@for value in 1 2 3; do \
	    $(MAKE) --no-print-directory synth-psr_lane psr_lane_DIR=$(BUILD)/psr_lane/candidates/$$value \
	        psr_lane_PARAMS="CANDIDATES $$value" || exit 1; \
	done

# Cell counts of the first synthesis
cells: synth candidates-psr_lane
	@$(PYTHON) flow/common/count_cells.py --header psr_lane $(BUILD)/psr_lane/reports/asap7/psr_lane/base/synth_stat.txt \
	    --command "make synth-psr_lane" > runs/synthesis_cells.csv
	@for value in 1 2 3; do \
	    $(PYTHON) flow/common/count_cells.py psr_lane $(BUILD)/psr_lane/candidates/$$value/reports/asap7/psr_lane/base/synth_stat.txt \
	        --parameters CANDIDATES=$$value --command "make candidates-psr_lane" >> runs/synthesis_cells.csv; \
	done
	@$(PYTHON) flow/common/count_cells.py psr_hash $(BUILD)/psr_hash/reports/asap7/psr_hash/base/synth_stat.txt \
	    --command "make synth-psr_hash" >> runs/synthesis_cells.csv
	@cat runs/synthesis_cells.csv

# The floorplan check against a faulty pin file
test-check: place-psr_lane
	scripts/test_check_floorplan.sh $(psr_lane_RESULTS)/3_place.odb

# Sign-off of every level and the project's own checks
.PHONY: signoff flat-timing test-flat-timing
signoff:
	scripts/signoff_all.sh

flat-timing:
	$(PYTHON) scripts/flat_timing.py --build $(BUILD) --out $(BUILD)/flat_timing

# Hold buffers of the top by class, stage, mode and corner
.PHONY: hold-classes
hold-classes:
	$(PYTHON) scripts/hold_classes.py --work $(BUILD)/psr_top --build $(BUILD) --out $(BUILD)/hold_classes

# Partition views against the partitions' own early paths
.PHONY: view-arcs
view-arcs:
	$(PYTHON) scripts/view_arcs.py --build $(BUILD)

# Flat timing against a netlist with a slow chain in one path
test-flat-timing:
	scripts/test_flat_timing.sh $(BUILD) $(BUILD)/flat_timing_test


-include flow/psr_top/top.mk

# Layout pictures
# A build writes its pictures under build/ only, so the checkout stays
# clean. This target copies the pictures of the last build into runs/.
PICTURES = $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/pictures/$(level)_place.png \
    $(BUILD)/$(level)/pictures/$(level)_route.png) \
    $(TOP_REPORTS)/psr_top_place.png $(TOP_REPORTS)/psr_top_route.png

# Power of each level by class, unit and SRAM, from its sign-off run
.PHONY: power-breakdown
power-breakdown:
	@for level in psr_lane psr_hash psr_top; do \
	    $(PYTHON) scripts/power_breakdown.py $(BUILD)/signoff/$$level $(BUILD)/power/$$level.rst || exit 1; \
	done

.PHONY: pictures
pictures:
	@for picture in $(PICTURES); do \
	    test -f $$picture || { echo "pictures: $$picture is missing"; exit 1; }; \
	done
	cp $(PICTURES) runs/
-include scripts/scan.mk
-include scripts/xcheck.mk
-include scripts/read_lead.mk
-include scripts/targets.mk
-include scripts/eco.mk
-include scripts/eco_hash.mk
-include scripts/eco_top.mk
-include scripts/handoff.mk
