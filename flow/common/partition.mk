# Partition settings

export PLATFORM = asap7
export SYNTH_HDL_FRONTEND = slang

# Libraries and corners
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
export ABC_CLOCK_PERIOD_IN_PS = 943

# Floorplan
export DIE_AREA = 0 0 $(PSR_DIE_WIDTH) $(PSR_DIE_HEIGHT)
export CORE_AREA = $(PSR_CORE_MARGIN) $(PSR_CORE_MARGIN) \
    $(shell awk "BEGIN { print $(PSR_DIE_WIDTH) - $(PSR_CORE_MARGIN) }") \
    $(shell awk "BEGIN { print $(PSR_DIE_HEIGHT) - $(PSR_CORE_MARGIN) }")
export PSR_CORE_MARGIN = 1.08
export MAX_ROUTING_LAYER = M6
export MACRO_ROWS_HALO_X = $(PSR_SRAM_HALO_X)
export MACRO_ROWS_HALO_Y = $(PSR_SRAM_HALO_Y)
export PSR_SRAM_HALO_X = 2.16
export PSR_SRAM_HALO_Y = 1.08
export POST_FLOORPLAN_TCL = $(PSR_ROOT)/flow/$(DESIGN_NAME)/floorplan.tcl
export PSR_PIN_FILE = $(PSR_ROOT)/flow/$(DESIGN_NAME)/pins.txt

# Power grid
# The top's M7 straps cross a partition at most 40 um apart, VSS beside VDD.
export PDN_TCL = $(PSR_ROOT)/flow/common/pdn.tcl
export PSR_M5_PITCH = 4.32
export PSR_M5_OFFSET = 1.08
export PSR_M6_PITCH = 8.64
export PSR_M6_OFFSET = 2.16
export POST_PDN_TCL = $(PSR_ROOT)/flow/common/power_sources.tcl
export PSR_TOP_M7_PITCH = 40
export PSR_TOP_M7_VSS_OFFSET = 1.92

# Placement
export PLACE_DENSITY ?= 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PSR_ROOT)/flow/common/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(PSR_ROOT)/flow/common/after_global_place.tcl
export POST_RESIZE_TCL = $(PSR_ROOT)/flow/common/repair_timing.tcl
export POST_DETAIL_PLACE_TCL = $(PSR_ROOT)/flow/common/place_report.tcl
export PSR_SETUP_MARGIN = 10
export PSR_SCAN_CHAINS = 4
export PSR_SPARE_GROUPS = 6

# Reports
export SKIP_REPORT_METRICS = 1

# Clock tree, routing and finishing
include $(PSR_ROOT)/flow/common/backend.mk
