export PLATFORM = asap7
export DESIGN_NAME = qru_slice
export DESIGN_NICKNAME = qru_slice

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/../..)
SLICE_DIR := $(PROJECT_DIR)/flow/qru_slice
COMMON_DIR := $(PROJECT_DIR)/flow/scripts

# results, logs and reports straight under build/qru_slice
export WORK_HOME ?= $(PROJECT_DIR)/build/qru_slice
override export RESULTS_DIR = $(WORK_HOME)/results
override export LOG_DIR = $(WORK_HOME)/logs
override export REPORTS_DIR = $(WORK_HOME)/reports
override export OBJECTS_DIR = $(WORK_HOME)/objects

export NUM_CORES = 8

# sources
SLICE_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/designs/qru_slice.json)
export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(SLICE_FILES))
export SDC_FILE ?= $(PROJECT_DIR)/constraints/qru_slice.func.sdc
export FLOW_SDC_FILES := $(SDC_FILE) $(COMMON_DIR)/scan_free.sdc
# flow only: room kept for the late changes
export FLOW_MARGIN_SDC_FILES := $(SLICE_DIR)/late_change_room.sdc
export SYNTH_HDL_FRONTEND = slang

RAM_NAME = fakeram_256x128
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(RAM_NAME).lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/$(RAM_NAME).lib
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

# synthesis
export CORNER = WC
# SLVT is offered to timing repair only, because ABC maps nearly half the cells to it when it can
export ASAP7_USE_VT = LVT RVT
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
# constants cross the kept module boundaries, so the shared carry-save tree sees its zero bits and constant rows
export SYNTH_OPT_HIER = 1
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export ADDER_MAP_FILE =

# the platform assigns DONT_USE_CELLS after this file, so only an override or make's command line reaches the flow
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# timing corners for repair
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(subst PLACEHOLDER,SL,$(WC_NLDM_LIB_FILES_T)) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(subst PLACEHOLDER,SL,$(BC_NLDM_LIB_FILES_T)) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(subst PLACEHOLDER,SL,$(TC_NLDM_LIB_FILES_T)) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(COMMON_DIR)/set_rc.tcl
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 16

# floorplan
export DIE_AREA = 0 0 171.558 104.49
export CORE_AREA = 1.08 2.16 170.478 102.33
export SLICE_LANE_REGION_UM = 97.08
export SLICE_BACK_CHANNEL_UM = 2.16
export MACRO_PLACEMENT_TCL = $(SLICE_DIR)/macro_place.tcl
export MACRO_PLACE_HALO = 1.08 1.08
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export POST_FLOORPLAN_TCL = $(COMMON_DIR)/scan_replace.tcl
export PDN_TCL = $(SLICE_DIR)/pdn.tcl
export PRE_IO_PLACEMENT_TCL = $(SLICE_DIR)/io.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# placement
export PLACE_DENSITY = 0.58
export SCAN_CHAINS = clk:0:4
export POST_GLOBAL_PLACE_TCL = $(COMMON_DIR)/scan_stitch.tcl
export PRE_RESIZE_TCL = $(COMMON_DIR)/scan_enable_tree.tcl
export POST_DETAIL_PLACE_TCL = $(COMMON_DIR)/place_repair.tcl
# SRAM outputs and long nets ended up to 228 ps against the 200 ps limit after routing (run S9), so repair_design
# aims 20% under the limits
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# clock tree, with the SDC read again in the hook once latencies exist
# the branch net above the read port's leaves spanned the port edge with 35 fF, so its leaf buffers saw 211 ps
# edges and the port's registers arrived 68 ps after the mean (run S9); repeaters every 40 um shorten it
export CTS_BUF_DISTANCE = 40
export SRAM_CLOCK_DETACH = 1
# the branch split (run S11) left the read port's skew as it was (59.5 ps against 59.4 in run S10) and added slew misses
export CLOCK_BRANCH_SPLIT = 0
export PRE_CTS_TCL = $(COMMON_DIR)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(COMMON_DIR)/post_cts.tcl

# routing and fill; timing repair places SLVT cells, whose rows need SLVT fillers
export FILL_CELLS = $(addsuffix L,$(FILL_CELLS_T)) $(addsuffix SL,$(FILL_CELLS_T))
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M5

# repair on the routed database
# a 110 um net from the reset's port buffer reached 268.5 ps at its far loads against 200 ps with the routed wire,
# while the placement estimate of the repair stage kept it under 160 ps (run S10), so longer nets get repeaters there
export ROUTED_MAX_WIRE_LENGTH = 100
# read-port registers 0.6 ps over the port skew limit after three changes to the tree stage (runs S9 to S11) move
# to an earlier leaf of their gate nearby, on the routed database
export PORT_SKEW_REPAIR = 1
export PORT_SKEW_MOVE = 52
export PORT_SKEW_TARGET = 30
export PORT_SKEW_REACH = 25
