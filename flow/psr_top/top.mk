# psr_top make targets

TOP_MK_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
TOP_MK_ROOT := $(abspath $(TOP_MK_DIR)/../..)
TOP_WORK ?= $(TOP_MK_ROOT)/build/psr_top
# The top's flow runs at eight threads, like the lane's: most of its time is
# detailed routing, which the threads share. The count is fixed, since the
# flow repeats exactly only at a fixed thread count.
TOP_THREADS ?= 8
TOP_FLOW_HOME ?= $(if $(FLOW_HOME),$(FLOW_HOME),/opt/orfs/flow)
TOP_RESULTS = $(TOP_WORK)/results/asap7/psr_top/base
TOP_REPORTS = $(TOP_WORK)/reports/asap7/psr_top/base
TOP_LOGS = $(TOP_WORK)/logs/asap7/psr_top/base
TOP_STAMPS = $(TOP_WORK)/stamps
LANE_VIEWS ?= $(TOP_MK_ROOT)/build/psr_lane/views
HASH_VIEWS ?= $(TOP_MK_ROOT)/build/psr_hash/views
TOP_OPENROAD ?= openroad

# The platform overwrites DONT_USE_CELLS, so it is given on the command line.
# DFFHQx4 has no scan twin, and scan flops are swapped in after synthesis.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

TOP_ORFS = env -u MAKEFLAGS -u MFLAGS $(MAKE) --no-print-directory -C $(TOP_FLOW_HOME) \
	-f $(TOP_FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(TOP_MK_DIR)/config.mk \
	WORK_HOME=$(abspath $(TOP_WORK)) \
	NUM_CORES=$(TOP_THREADS) \
	LANE_VIEWS=$(abspath $(LANE_VIEWS)) \
	HASH_VIEWS=$(abspath $(HASH_VIEWS)) \
	DONT_USE_CELLS="$(TOP_DONT_USE)"

# Stage inputs
# A stage runs again when the content of one of its inputs changes. Each
# stamp holds a checksum of the stage's files and settings, and is rewritten
# only when that checksum differs.
TOP_SYNTH_INPUTS = $(TOP_MK_ROOT)/rtl/psr_top.sv $(sort $(wildcard $(TOP_MK_ROOT)/rtl/psr_top_*.sv)) \
	$(TOP_MK_ROOT)/rtl/psr_reset_sync.sv $(TOP_MK_ROOT)/rtl/psr_sync.sv $(TOP_MK_ROOT)/rtl/psr_clock_gate.sv \
	$(TOP_MK_ROOT)/constraints/psr_top_func.sdc $(TOP_MK_DIR)/flow.sdc $(TOP_MK_DIR)/config.mk \
	$(LANE_VIEWS)/psr_lane_slow.lib $(HASH_VIEWS)/psr_hash_slow.lib
TOP_FLOORPLAN_INPUTS = $(TOP_MK_DIR)/floorplan.tcl $(TOP_MK_DIR)/outline.py $(TOP_MK_DIR)/pins/psr_top.pins \
	$(TOP_MK_DIR)/pdn.tcl $(TOP_MK_DIR)/power_sources.tcl $(TOP_MK_DIR)/scan_swap.tcl \
	$(LANE_VIEWS)/psr_lane.lef $(HASH_VIEWS)/psr_hash.lef \
	$(LANE_VIEWS)/psr_lane_fast.lib $(HASH_VIEWS)/psr_hash_fast.lib
TOP_PLACE_INPUTS = $(TOP_MK_DIR)/before_global_place.tcl $(TOP_MK_DIR)/post_global_place.tcl $(TOP_MK_DIR)/repair_placed.tcl $(TOP_MK_DIR)/picture.tcl
TOP_GRT_INPUTS = $(TOP_MK_DIR)/global_route.tcl $(TOP_MK_ROOT)/scripts/channel_report.py
TOP_CTS_INPUTS = $(TOP_MK_DIR)/before_clock_tree.tcl $(TOP_MK_DIR)/after_clock_tree.tcl $(TOP_MK_DIR)/clock_buffers.tcl \
	$(TOP_MK_ROOT)/flow/common/scan_reorder.tcl
TOP_ROUTE_INPUTS = $(TOP_MK_DIR)/after_global_route.tcl $(TOP_MK_DIR)/fastroute.tcl
# Hold is repaired to 10 ps after the tree and to 0 ps after global route,
# where the buffers of a 10 ps margin overflowed the north channel.
# Global route assigns layers by resistance as well as congestion. Without
# that, run top-s16-a ran the reset's repeaters along the south channel on
# M2 (92 um from one repeater to the next, 205 ps), and global route began
# its repair at -184.4 ps of setup over 618 endpoints, against -10.0 ps
# over 6 with it, from the same clocked database.
TOP_ROUTE_SETTINGS = HOLD_SLACK_MARGIN=0 ENABLE_RESISTANCE_AWARE=1
TOP_ECO_INPUTS = $(TOP_MK_DIR)/eco_extract.tcl $(TOP_MK_DIR)/eco_repair.tcl $(TOP_MK_DIR)/eco_swap.tcl \
	$(TOP_MK_DIR)/top.mk
# The swap after the rounds brings the paths still short of 8 ps of setup
# on the extracted layout to LVT cells, where each keeps 15 ps of hold.
TOP_SWAP_SETTINGS = ECO_SWAP_MARGIN=8 ECO_SWAP_HOLD=15
TOP_FINAL_INPUTS = $(TOP_MK_DIR)/before_final_report.tcl $(TOP_MK_DIR)/final_report.tcl

define top_stamp
$(TOP_STAMPS)/$(1).sum: FORCE
	@mkdir -p $(TOP_STAMPS)
	@for file in $(2); do test -f $$$$file || { echo "psr_top: $(1) input $$$$file is missing"; exit 1; }; done
	@{ echo "$(strip $(TOP_DONT_USE) $(3))"; sha256sum $(2); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "psr_top: $(1) inputs changed"; fi
endef

$(eval $(call top_stamp,synth,$(TOP_SYNTH_INPUTS)))
$(eval $(call top_stamp,floorplan,$(TOP_FLOORPLAN_INPUTS)))
$(eval $(call top_stamp,place,$(TOP_PLACE_INPUTS)))
$(eval $(call top_stamp,grt,$(TOP_GRT_INPUTS)))
$(eval $(call top_stamp,cts,$(TOP_CTS_INPUTS)))
$(eval $(call top_stamp,route,$(TOP_ROUTE_INPUTS),$(TOP_ROUTE_SETTINGS)))
$(eval $(call top_stamp,eco,$(TOP_ECO_INPUTS),$(TOP_SWAP_SETTINGS)))
$(eval $(call top_stamp,final,$(TOP_FINAL_INPUTS)))

.PHONY: FORCE synth-psr_top floorplan-psr_top place-psr_top grt-psr_top cts-psr_top route-psr_top \
	eco-psr_top final-psr_top clean-psr_top
FORCE:

synth-psr_top: $(TOP_STAMPS)/synth.done
floorplan-psr_top: $(TOP_STAMPS)/floorplan.done
place-psr_top: $(TOP_STAMPS)/place.done
grt-psr_top: $(TOP_STAMPS)/grt.done
cts-psr_top: $(TOP_STAMPS)/cts.done
route-psr_top: $(TOP_STAMPS)/route.done
eco-psr_top: $(TOP_STAMPS)/eco.done
final-psr_top: $(TOP_STAMPS)/final.done

# Synthesis
$(TOP_STAMPS)/synth.done: $(TOP_STAMPS)/synth.sum
	rm -f $(TOP_RESULTS)/1_* $(TOP_RESULTS)/clock_period.txt
	$(TOP_ORFS) synth
	touch $@

# Floorplan, pins and power grid
$(TOP_STAMPS)/floorplan.done: $(TOP_STAMPS)/synth.done $(TOP_STAMPS)/floorplan.sum
	$(TOP_ORFS) do-floorplan
	$(TOP_OPENROAD) -python $(TOP_MK_ROOT)/scripts/check_pins.py $(TOP_MK_DIR)/pins/psr_top.pins $(TOP_RESULTS)/2_floorplan.odb
	touch $@

# Placement with timing repair
$(TOP_STAMPS)/place.done: $(TOP_STAMPS)/floorplan.done $(TOP_STAMPS)/place.sum
	$(TOP_ORFS) do-place
	$(TOP_OPENROAD) -python $(TOP_MK_ROOT)/scripts/check_pins.py $(TOP_MK_DIR)/pins/psr_top.pins $(TOP_RESULTS)/3_place.odb
	QT_QPA_PLATFORM=offscreen TOP_PICTURE_ODB=$(TOP_RESULTS)/3_place.odb TOP_PICTURE_PNG=$(TOP_REPORTS)/3_place.png \
		TOP_PICTURE_PIXELS=1700 $(TOP_OPENROAD) -no_init -exit $(TOP_MK_DIR)/picture.tcl
	convert $(TOP_REPORTS)/3_place.png -resize 900x $(TOP_REPORTS)/psr_top_place.png
	touch $@

# First global route and channel report
$(TOP_STAMPS)/grt.done: $(TOP_STAMPS)/place.done $(TOP_STAMPS)/grt.sum
	$(TOP_ORFS) do-psr_top_grt
	$(TOP_OPENROAD) -python $(TOP_MK_ROOT)/scripts/channel_report.py $(TOP_RESULTS)/3_grt_check.odb \
		--out $(TOP_REPORTS)/channels.txt
	touch $@

# Clock tree, with the partition branch and repair in its hook
$(TOP_STAMPS)/cts.done: $(TOP_STAMPS)/place.done $(TOP_STAMPS)/cts.sum
	$(TOP_ORFS) do-cts
	touch $@

# Global route with repair, detailed route and filler cells
# The stock step's repair after the first route can stop with GRT-0183
# (heap underflow during 3D maze routing), a fault of the router's
# incremental maze with resistance-aware layer assignment: in run s19,
# repair_design stopped so on a scan net that it had just buffered, from the
# south channel across u_lane1 to the north channel. Setting the router
# back to plain assignment for the repairs alone did not help, and a full
# route after the stop failed with GRT-0171. The same clocked database
# routed and repaired without resistance-aware assignment (setup +0.5 ps
# at SS after the step's repair). So where the step stops with GRT-0183,
# its log is kept as 5_1_grt_resistance_aware.log and the route runs again
# from the clocked database without it.
$(TOP_STAMPS)/route.done: $(TOP_STAMPS)/cts.done $(TOP_STAMPS)/route.sum
	rm -f $(TOP_LOGS)/5_1_grt_resistance_aware.log
	$(TOP_ORFS) do-route PRE_GLOBAL_ROUTE_TCL=$(TOP_MK_DIR)/fastroute.tcl $(TOP_ROUTE_SETTINGS) || \
	    { grep -q 'GRT-0183' $(TOP_LOGS)/5_1_grt.log && \
	      mv $(TOP_LOGS)/5_1_grt.log $(TOP_LOGS)/5_1_grt_resistance_aware.log && \
	      echo "psr_top: global route stopped with GRT-0183, routing again without resistance-aware layer assignment" && \
	      $(TOP_ORFS) do-route PRE_GLOBAL_ROUTE_TCL=$(TOP_MK_DIR)/fastroute.tcl $(TOP_ROUTE_SETTINGS) \
	          ENABLE_RESISTANCE_AWARE=0; }
	$(TOP_OPENROAD) -python $(TOP_MK_ROOT)/scripts/channel_report.py $(TOP_RESULTS)/5_1_grt.odb \
		--out $(TOP_REPORTS)/channels_route.txt
	touch $@

# Routed ECO
# Two rounds, each of an extraction of the routed layout and a session that
# repairs on those parasitics, legalizes the changed cells only and reroutes
# their nets: slew first, then hold and setup on the layout that the slew
# repair left. A last extraction and a threshold-voltage swap for setup
# follow, which move no cell and change no wire, and then two rounds that
# each mend the endpoints still short of hold on the extraction before them
# and reroute only their nets, or leave the layout as it is where none is
# short. In run rel-1.2b one such round added 31 buffers, and sign-off then
# read -7.2 ps of hold at SS on u_lane0/rd_data[44] into five answer
# entries, a net that the round had not rerouted.
$(TOP_STAMPS)/eco.done: $(TOP_STAMPS)/route.done $(TOP_STAMPS)/eco.sum
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_MK_DIR)/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract \
		ECO_INPUT=5_3_fillcell.odb ECO_SPEF=5_4_eco.spef
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_MK_DIR)/eco_repair.tcl RUN_LOG_NAME_STEM=5_5_eco_design \
		ECO_ROUND=design ECO_INPUT=5_3_fillcell.odb ECO_SPEF=5_4_eco.spef ECO_OUTPUT=5_5_eco_design.odb
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_MK_DIR)/eco_extract.tcl RUN_LOG_NAME_STEM=5_6_eco_extract \
		ECO_INPUT=5_5_eco_design.odb ECO_SPEF=5_6_eco.spef
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_MK_DIR)/eco_repair.tcl RUN_LOG_NAME_STEM=5_7_eco_timing \
		ECO_ROUND=timing ECO_INPUT=5_5_eco_design.odb ECO_SPEF=5_6_eco.spef ECO_OUTPUT=5_7_eco_timing.odb
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_MK_DIR)/eco_extract.tcl RUN_LOG_NAME_STEM=5_8_eco_extract \
		ECO_INPUT=5_7_eco_timing.odb ECO_SPEF=5_8_eco.spef
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_MK_DIR)/eco_swap.tcl RUN_LOG_NAME_STEM=5_9_eco_swap \
		ECO_INPUT=5_7_eco_timing.odb ECO_SPEF=5_8_eco.spef ECO_OUTPUT=5_9_eco_swap.odb $(TOP_SWAP_SETTINGS)
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_MK_DIR)/eco_repair.tcl RUN_LOG_NAME_STEM=5_10_eco_hold \
		ECO_ROUND=hold ECO_INPUT=5_9_eco_swap.odb ECO_SPEF=5_8_eco.spef ECO_OUTPUT=5_10_eco_hold.odb
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_MK_DIR)/eco_extract.tcl RUN_LOG_NAME_STEM=5_11_eco_extract \
		ECO_INPUT=5_10_eco_hold.odb ECO_SPEF=5_11_eco.spef
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_MK_DIR)/eco_repair.tcl RUN_LOG_NAME_STEM=5_12_eco_hold \
		ECO_ROUND=hold ECO_INPUT=5_10_eco_hold.odb ECO_SPEF=5_11_eco.spef ECO_OUTPUT=5_route.odb
	touch $@

# Final database, extraction, GDS and picture
# The partitions' GDS goes into the merge once it exists, otherwise their
# cells stay empty.
$(TOP_STAMPS)/final.done: $(TOP_STAMPS)/eco.done $(TOP_STAMPS)/final.sum
	$(TOP_ORFS) do-finish
	$(TOP_ORFS) do-gds
	@for level in psr_lane psr_hash; do \
		test -f $(TOP_MK_ROOT)/build/$$level/results/asap7/$$level/base/6_final.gds || \
			echo "psr_top: WARNING: $$level has no 6_final.gds, so its cells are empty in 6_final.gds"; \
	done
	QT_QPA_PLATFORM=offscreen TOP_PICTURE_ODB=$(TOP_RESULTS)/6_final.odb TOP_PICTURE_PNG=$(TOP_REPORTS)/6_final.png \
		TOP_PICTURE_PIXELS=1700 $(TOP_OPENROAD) -no_init -exit $(TOP_MK_DIR)/picture.tcl
	convert $(TOP_REPORTS)/6_final.png -resize 900x $(TOP_REPORTS)/psr_top_route.png
	touch $@

# Abstract and timing views
# Each corner is written in a session of its own from the final database,
# with the partitions' views of the same corner. The sessions log into the
# views folder, so that writing views changes nothing else of the top.
TOP_VIEWS = $(TOP_WORK)/views
TOP_VIEW_INPUTS = $(TOP_MK_ROOT)/flow/common/write_views.tcl $(TOP_MK_ROOT)/constraints/psr_top_views.sdc \
	$(TOP_MK_ROOT)/constraints/psr_top_func.sdc

# Check that the final database is complete
# A 6_final.odb newer than final.done is being written, or its finishing
# failed. The stamp is only read here, because its rule would rebuild the
# top when an input of the final stage has changed.
define top_final_check
	@test -f $(TOP_RESULTS)/6_final.odb -a -f $(TOP_STAMPS)/final.done || \
		{ echo "psr_top: $(TOP_WORK) holds no finished 6_final.odb, make final-psr_top first"; exit 1; }
	@test ! $(TOP_RESULTS)/6_final.odb -nt $(TOP_STAMPS)/final.done || \
		{ echo "psr_top: 6_final.odb is newer than stamps/final.done, so the top is being finished"; exit 1; }
endef

define top_view
$(TOP_VIEWS)/psr_top_$(1).lib $(2) &: $(wildcard $(TOP_RESULTS)/6_final.odb) $(TOP_VIEW_INPUTS) \
		$(LANE_VIEWS)/psr_lane_$(1).lib $(HASH_VIEWS)/psr_hash_$(1).lib
	$$(top_final_check)
	mkdir -p $(TOP_VIEWS)
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_MK_ROOT)/flow/common/write_views.tcl RUN_LOG_NAME_STEM=views_$(1) \
		LOG_DIR=$(abspath $(TOP_VIEWS)) PSR_ROOT=$(TOP_MK_ROOT) PSR_VIEW_CORNER=$(1) \
		PSR_VIEW_DB=$(TOP_RESULTS)/6_final.odb PSR_VIEWS_DIR=$(abspath $(TOP_VIEWS)) \
		ADDITIONAL_LIBS="$(abspath $(LANE_VIEWS))/psr_lane_$(1).lib $(abspath $(HASH_VIEWS))/psr_hash_$(1).lib"
endef

$(eval $(call top_view,slow,$(TOP_VIEWS)/psr_top.lef))
$(eval $(call top_view,typical))
$(eval $(call top_view,fast))

.PHONY: views-psr_top
views-psr_top: $(foreach corner,slow typical fast,$(TOP_VIEWS)/psr_top_$(corner).lib) $(TOP_VIEWS)/psr_top.lef
	$(top_final_check)
	@echo "psr_top: views in $(TOP_VIEWS)"

clean-psr_top:
	rm -rf $(TOP_WORK)

# Early sign-off of the top's constraints on its netlist, which CI does not
# place. The partitions' placed views give the arcs at their pins.
.PHONY: early-psr_top
early-psr_top: synth-psr_top
	signoff run signoff/psr_top.toml --early $(TOP_RESULTS)/1_2_yosys.v --out $(TOP_MK_ROOT)/build/ci/psr_top-early
