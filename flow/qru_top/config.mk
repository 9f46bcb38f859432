export DESIGN_NAME = qru_top
export DESIGN_NICKNAME = qru_top
export PLATFORM = asap7

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/../..)
TOP_FLOW_DIR := $(PROJECT_DIR)/flow/qru_top
COMMON_DIR := $(PROJECT_DIR)/flow/scripts
ASAP7_DIR := $(FLOW_HOME)/platforms/asap7

# results, logs and reports straight under build/qru_top
export WORK_HOME ?= $(PROJECT_DIR)/build/qru_top
override export RESULTS_DIR = $(WORK_HOME)/results
override export LOG_DIR = $(WORK_HOME)/logs
override export REPORTS_DIR = $(WORK_HOME)/reports
override export OBJECTS_DIR = $(WORK_HOME)/objects
# routing is most of make signoff's time, so the top takes 12 of the 15 cores; the slice's late change and sign-off
# share them only during its first hour
export NUM_CORES = 12

# slice views, given on the command line while the slice has none of its own
SLICE_VIEWS ?= $(PROJECT_DIR)/build/qru_slice/views
SLICE_LEF = $(SLICE_VIEWS)/qru_slice.lef
SLICE_GDS ?= $(PROJECT_DIR)/build/qru_slice/results/6_final.gds

# sources; the slice enters as its Liberty cell, because slang's blackbox import of its RTL fails on the
# generate loops
export VERILOG_FILES ?= $(filter-out %/qru_slice.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export SDC_FILE = $(PROJECT_DIR)/constraints/qru_top.func.sdc
export FLOW_SDC_FILES = $(SDC_FILE) $(COMMON_DIR)/scan_free.sdc
# flow only: room kept for the late change
export FLOW_MARGIN_SDC_FILES = $(TOP_FLOW_DIR)/late_change_room.sdc

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export CORNER = WC
export ASAP7_USE_VT = RVT LVT
# one tap master across the hierarchy: the slices are tapped with the LVT tap, their primary threshold's, and the
# sign-off LVS trace counts as taps only the masters that the top's own database holds
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_L
export ABC_CLOCK_PERIOD_IN_PS = 1176

# the stock adder map ripples the backsub products (850 ps short before placement), abc's own mapping does not
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# the platform assigns DONT_USE_CELLS after this file; DFFHQx4 has no scan twin
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# macros
SRAM_LEFS = $(ASAP7_DIR)/lef/fakeram_256x128.lef $(ASAP7_DIR)/lef/fakeram7_128x64.lef
SRAM_LIBS = $(ASAP7_DIR)/lib/NLDM/fakeram_256x128.lib $(ASAP7_DIR)/lib/NLDM/fakeram7_128x64.lib
export ADDITIONAL_LEFS = $(SRAM_LEFS) $(SLICE_LEF) $(ASAP7_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
export ADDITIONAL_LIBS = $(SRAM_LIBS) $(SLICE_VIEWS)/qru_slice_slow.lib

# timing corners
# SLVT is offered to timing repair only, as in the slice: with RVT and LVT alone the repair after the tree left the
# reciprocal's shared multiplier 60.7 ps short of its margin and sign-off 39.0 ps short (run T13)
SLVT_LIBS = $(subst PLACEHOLDER,SL,$(1))
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(call SLVT_LIBS,$(WC_NLDM_LIB_FILES_T)) $(SRAM_LIBS) $(SLICE_VIEWS)/qru_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(call SLVT_LIBS,$(BC_NLDM_LIB_FILES_T)) $(SRAM_LIBS) $(SLICE_VIEWS)/qru_slice_fast.lib
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(call SLVT_LIBS,$(TC_NLDM_LIB_FILES_T)) $(SRAM_LIBS) $(SLICE_VIEWS)/qru_slice_typical.lib

# floorplan: two slice widths and the band wide, two slice heights and the seam tall
# the band and seam hold about 5,000 um2 of cells beside three srams, and 60 um fills 47% of the rows after
# placement, which leaves room for the tree, hold buffers and scan
BAND_WIDTH = 60
SEAM_HEIGHT = 12
CORE_MARGIN = 1.08
SLICE_SIZE := $(shell awk '$$1 == "SIZE" { print $$2, $$4; exit }' $(SLICE_LEF) 2>/dev/null)
CORE_WIDTH := $(shell echo $(SLICE_SIZE) | awk '{ printf "%.3f", 2 * $$1 + $(BAND_WIDTH) }')
CORE_HEIGHT := $(shell echo $(SLICE_SIZE) | awk '{ printf "%.3f", 2 * $$2 + $(SEAM_HEIGHT) }')
export CORE_AREA = $(CORE_MARGIN) $(CORE_MARGIN) $(shell echo $(CORE_WIDTH) $(CORE_HEIGHT) | awk '{ printf "%.3f %.3f", $$1 + $(CORE_MARGIN), $$2 + $(CORE_MARGIN) }')
export DIE_AREA = 0 0 $(shell echo $(CORE_WIDTH) $(CORE_HEIGHT) | awk '{ printf "%.3f %.3f", $$1 + 2 * $(CORE_MARGIN), $$2 + 2 * $(CORE_MARGIN) }')
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/macro_place.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export IO_CONSTRAINTS = $(TOP_FLOW_DIR)/pins.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5
export POST_FLOORPLAN_TCL = $(COMMON_DIR)/scan_replace.tcl
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl

# placement
# with the slice views of run S7 the placer diverged (GPL-0305) at target densities of 0.60, 0.65 and 0.72,
# with its overflow held near 0.78; at 0.50 it spreads the band's cells and converges
export PLACE_DENSITY = 0.50
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100
# the seam's 86-load select net read 214 ps on placement estimates and 419 to 470 ps routed (runs T14R and T15), so
# the repair at placement left it for the routed repair; 55% under the 320 ps limit puts such a net at 320 ps routed
export SLEW_MARGIN = 55
export SCAN_CHAINS = clk:16:4 pclk:20:1
export POST_GLOBAL_PLACE_TCL = $(COMMON_DIR)/scan_stitch.tcl
export PRE_RESIZE_TCL = $(COMMON_DIR)/scan_enable_tree.tcl
# test_mode reached two cells 218 um from its port unbuffered in run T16, since its case analysis hid it too
export REPAIR_FREE_PORTS = scan_en test_mode
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW_DIR)/place.tcl

# clock tree, with the SDC read again in the hook once latencies exist
export LAYER_PARASITICS_FILE = $(COMMON_DIR)/set_rc.tcl
# the row buffers' registers sit up to 190 um from their SRAMs, so a driver hung on a register leaf clocked
# row buffer 0's SRAM 190 ps late and its write inputs needed thousands of hold buffers (run T12); the top's
# SRAMs stay on the tree builder's macro tree, which clocks them early
export SRAM_CLOCK_DETACH = 0
# run T12 tried -balance_levels against the hold misses between units' gated trees; the tree and its hold
# figures came out the same, and the cause was slow branch nets (flow/scripts/clock_branch_split.tcl)
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -balance_levels
export CLOCK_BRANCH_SPLIT = 1
# the tree builder's own balancing left the top's registers spread over 260 ps at SS in run T12, which cost 5,184 hold
# buffers, 145 ps of port skew and the setup of the west port; each group below a clock gate is delayed to the latest
# after the tree, and the slices with them, counted at their clock pin plus their own mean register latency (294.7 ps
# at SS in run S10)
export CLOCK_LATENCY_TRIM = 1
export CLOCK_TRIM_TOLERANCE = 25
export SLICE_CLOCK_LATENCY = 295
export PRE_CTS_TCL = $(COMMON_DIR)/pre_cts.tcl
# margins for the repairs after the tree and global route: routing cost run T10 57 ps of setup and 20 ps of hold
export SETUP_SLACK_MARGIN = 40
export HOLD_SLACK_MARGIN = 20
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(COMMON_DIR)/post_cts.tcl

# routing
export PRE_GLOBAL_ROUTE_TCL = $(COMMON_DIR)/wide_legalisation.tcl
# global route's own repair added 908 hold buffers in run T12, and the incremental route after the legalisation that
# followed had not ended after 80 minutes; the routed repair stage repairs hold with the sign-off parasitics instead
export SKIP_INCREMENTAL_REPAIR = 1

# repair on the routed database: port registers far from the mean clock arrival move to a nearby leaf of their gate
export PORT_SKEW_REPAIR = 1
export PORT_SKEW_MOVE = 52
export PORT_SKEW_TARGET = 30
export PORT_SKEW_REACH = 25
# in run T14 a register on a 56 um branch net of row_output saw a 99.6 ps edge at SS, a delay buffer of the tree stage
# held that branch's leaves 56 to 78 ps late, and the reset registers' leaf at the north pins, 200 um from its branch
# buffer, arrived 77 ps late; the nearest earlier net of the free tree is 154 um from that leaf
export PORT_SKEW_SLEW = 60
export PORT_SKEW_BYPASS = 1
export PORT_SKEW_RETAP_REACH = 160
# the routed repair's functional session also sizes for setup with the sign-off parasitics, which the slice, meeting
# setup by 27.8 ps after its flow (run S11), does without. the reroute after it took the row output's worst endpoint
# from +22.1 to -2.7 ps in run T16R, so the sizing aims 25 ps past the 20 ps it kept there
# the flow's placement put the gates that join row_out_ready with the east port's queue control in the middle of the
# core, and the port's 128 data registers by the east edge were reached through them and back (511 ps at SS, run T21);
# the repair stage's first session builds the port's cone again from the port (flow/scripts/port_tree_rebuild.tcl).
# on T21's database with the placement estimates, its worst path went from -76.3 ps to +14.9 ps after repair_design
export PORT_TREE_REBUILD = row_out_ready
export PORT_TREE_REACH = 100
export PORT_TREE_BUFFER = BUFx16f_ASAP7_75t_L
export PORT_TREE_INVERTER = INVx8_ASAP7_75t_L
export ROUTED_SETUP_REPAIR = 1
export ROUTED_SETUP_MARGIN = 45
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4

# finishing: the slice's own layout is merged, and M8 and M9 get the resistance the platform leaves out
export ADDITIONAL_GDS = $(SLICE_GDS) $(ASAP7_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
export FILL_CELLS = $(addsuffix R,$(FILL_CELLS_T)) $(addsuffix SL,$(FILL_CELLS_T))
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/final_report.tcl
