# physical ECO on a routed base, one level at a time:
#   make eco ECO_LEVEL=qru_slice ECO_PATCH=eco/qru_slice_rounding.patch ECO_BASE=build/qru_slice/results/6_final.odb
ECO_LEVEL ?= qru_slice
ECO_PATCH ?= eco/$(if $(filter qru_top,$(ECO_LEVEL)),qru_top_tiny_diagonal,qru_slice_rounding).patch
ECO_BASE ?= build/$(ECO_LEVEL)/results/6_final.odb
ECO_BASE_NETLIST ?= $(dir $(ECO_BASE))1_synth.odb
ECO_WORK ?= build/$(ECO_LEVEL)_eco
ECO_NETLIST ?= $(ECO_WORK)/results/1_synth.odb
ECO_REGISTERS ?= $(if $(filter qru_top,$(ECO_LEVEL)),$(TOP_ECO_REGISTERS),$(SLICE_ECO_REGISTERS))
SLICE_ECO_REGISTERS := lane/r_out* lane/x_out* lane/overflow* lane/half_rate.round_*
# names keep their escapes (u_backsub.recent\[0\]\[3\]$_SDFFCE_PP0P_), so each ? stands for one character of them
TOP_ECO_REGISTERS := u_backsub.f1_tiny* u_backsub.tiny_diagonal* u_backsub.overflow* u_backsub.recent??0??* \
	u_core_registers.response_data*
# the top's ECO revision carries the slice's
ECO_SLICE ?= build/qru_slice_eco
# at the top the nets next to new cells are routed again from the start (see eco_place.tcl)
# the slice's change routes below M5, and every net wired on V4 or M5 keeps its wires, so its M5 grid stays as built
ECO_KEEP_LAYERS ?= $(if $(filter qru_slice,$(ECO_LEVEL)),V4 M5)
ECO_FLOW_ARGS ?= $(if $(filter qru_top,$(ECO_LEVEL)),SLICE_VIEWS=$(CURDIR)/$(ECO_SLICE)/views \
	SLICE_GDS=$(CURDIR)/$(ECO_SLICE)/results/6_final.gds ECO_REROUTE_NEIGHBOURS=1,ECO_KEEP_LAYERS='$(ECO_KEEP_LAYERS)')
ECO_SOURCE_COMMIT ?=

ECO_SOURCE := $(ECO_WORK)/source
ECO_RESULTS := $(ECO_WORK)/results
ECO_SCRIPTS := $(CURDIR)/eco/scripts
ECO_FLOW = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/$(ECO_LEVEL)/config.mk WORK_HOME=$(CURDIR)/$(ECO_WORK) \
	NUM_CORES=4 $(ECO_FLOW_ARGS)
ECO_RUN = $(ECO_FLOW) ECO_BASE=$(abspath $(ECO_BASE)) ECO_BASE_NETLIST=$(abspath $(ECO_BASE_NETLIST)) \
	ECO_NETLIST=$(abspath $(ECO_NETLIST)) ECO_REGISTERS='$(ECO_REGISTERS)' run

# the same file lists as the level's own config, read from the patched copy
ifeq ($(ECO_LEVEL),qru_slice)
eco_verilog = $$(python3 -c 'import json, sys; print(" ".join(sys.argv[2] + "/" + name for name in json.load(open(sys.argv[1]))["files"]))' \
	$(CURDIR)/$(ECO_SOURCE)/designs/qru_slice.json $(CURDIR)/$(ECO_SOURCE))
else
eco_verilog = $$(ls $(CURDIR)/$(ECO_SOURCE)/rtl/*.sv | grep -v '/qru_slice\.sv$$' | sort | tr '\n' ' ')
endif

.PHONY: eco eco-source eco-synth eco-place eco-route eco-final eco-split eco-views eco-report eco-scan-flush

# the sign-off copy of the ECO revision is brought up to date with the layout
eco: eco-src eco-views eco-report

# patched copy of the sources
eco-source: $(ECO_SOURCE)/.patched

# ECO_SOURCE_COMMIT takes the sources of the commit that the base was built from, in place of the work tree
$(ECO_SOURCE)/.patched: $(ECO_PATCH)
	rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)
	if [ -n "$(ECO_SOURCE_COMMIT)" ]; then \
	  git archive $(ECO_SOURCE_COMMIT) rtl tb designs constraints | tar -x -C $(ECO_SOURCE); \
	else \
	  cp -r rtl tb designs constraints $(ECO_SOURCE)/; \
	fi
	patch -p1 -d $(ECO_SOURCE) -i $(abspath $(ECO_PATCH))
	touch $@

# 1: the patched RTL through the base's own synthesis settings
eco-synth: $(ECO_RESULTS)/1_synth.odb

$(ECO_RESULTS)/1_synth.odb: $(ECO_SOURCE)/.patched
	$(ECO_FLOW) VERILOG_FILES="$(eco_verilog)" synth

# 2: changed cones copied into the routed base, new cells legalised around locked neighbours, and the changed
# nets routed globally
eco-place: $(ECO_RESULTS)/5_eco_place.odb

$(ECO_RESULTS)/5_eco_place.odb: $(ECO_NETLIST) $(ECO_BASE) $(ECO_SCRIPTS)/eco_place.tcl
	$(ECO_RUN) RUN_SCRIPT=$(ECO_SCRIPTS)/eco_place.tcl RUN_LOG_NAME_STEM=5_eco_place

# 3: detailed route, antennas, fill
# a stop on DRT-1231 starts the route again with the named pin's net cleared, up to ECO_ROUTE_ATTEMPTS runs in all.
# ECO_REROUTE names nets to clear from the first run, and "all" clears every signal wire
ECO_ROUTE_ATTEMPTS ?= 3
ECO_REROUTE ?=
ECO_REROUTE_LIST := $(ECO_RESULTS)/eco_reroute.txt

eco-route: $(ECO_RESULTS)/5_route.odb

$(ECO_RESULTS)/5_route.odb: $(ECO_RESULTS)/5_eco_place.odb $(ECO_SCRIPTS)/eco_route.tcl
	rm -f $(ECO_REROUTE_LIST)
	$(if $(ECO_REROUTE),printf '%s\n' $(ECO_REROUTE) > $(ECO_REROUTE_LIST))
	scripts/route_retry.sh $(ECO_WORK) 5_eco_route $(abspath $(ECO_REROUTE_LIST)) $(ECO_ROUTE_ATTEMPTS) \
	  $(ECO_RUN) RUN_SCRIPT=$(ECO_SCRIPTS)/eco_route.tcl

# 4: the flow's own final stage and GDS
eco-final: $(ECO_RESULTS)/6_final.gds

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/5_route.odb
	$(ECO_FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

# 5: loads that the ECO's own sign-off parasitics put over the slew limit, split off their nets. ECO_SPLIT=0 leaves
# it out on a base that still has slew misses of its own, since they would be split with the change and counted in
# its added cells
ECO_SPLIT ?= 1

eco-split: $(ECO_RESULTS)/split.done

$(ECO_RESULTS)/split.done: $(ECO_RESULTS)/6_final.gds
	$(if $(filter 1,$(ECO_SPLIT)),ECO_KEEP_LAYERS='$(ECO_KEEP_LAYERS)' scripts/routed_repair.sh $(ECO_LEVEL) $(ECO_LEVEL)_eco,@echo "eco: stage 5 left out (ECO_SPLIT=$(ECO_SPLIT))")
	touch $@

# 6: the views, one corner a session
eco-views: $(ECO_WORK)/views/$(ECO_LEVEL)_typical.lib

$(ECO_WORK)/views/$(ECO_LEVEL)_typical.lib: $(ECO_RESULTS)/split.done
	$(call write_views,$(ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl VIEW_STAGE=6_final \
	  VIEWS_DIR=$(CURDIR)/$(ECO_WORK)/views)

# slack of the changed registers on the base and on the ECO, one corner a session
ECO_TIMING = $(ECO_FLOW) run RUN_SCRIPT=$(ECO_SCRIPTS)/eco_timing.tcl ECO_LIST=$(CURDIR)/$(ECO_RESULTS)/eco_registers.txt

eco-report: $(ECO_RESULTS)/6_final.gds
	rm -f $(ECO_WORK)/reports/eco_timing.txt
	for corner in slow fast; do \
	  $(ECO_TIMING) RUN_LOG_NAME_STEM=eco_timing_base_$$corner VIEW_CORNER=$$corner ECO_DATABASE=$(abspath $(ECO_BASE)) && \
	  $(ECO_TIMING) RUN_LOG_NAME_STEM=eco_timing_$$corner VIEW_CORNER=$$corner \
	    ECO_DATABASE=$(CURDIR)/$(ECO_RESULTS)/6_final.odb || exit 1; \
	done
	cat $(ECO_WORK)/reports/eco_timing.txt

# scan flush of the ECO's final netlist on the chains that stage 2 traced, the top with the slices of ECO_SLICE
eco-scan-flush: $(ECO_RESULTS)/6_final.gds
ifeq ($(ECO_LEVEL),qru_top)
	$(MAKE) --no-print-directory scan-flush SCAN_FLUSH_LEVELS=top SIM_CHECKS_DIR=$(ECO_WORK)/sim_checks \
	  TOP_NETLIST=$(ECO_RESULTS)/6_final.v TOP_SCAN_CHAINS=$(ECO_RESULTS)/scan_chains.txt \
	  SLICE_NETLIST=$(ECO_SLICE)/results/6_final.v SLICE_SCAN_CHAINS=$(ECO_SLICE)/results/scan_chains.txt
else
	$(MAKE) --no-print-directory scan-flush SCAN_FLUSH_LEVELS=slice SIM_CHECKS_DIR=$(ECO_WORK)/sim_checks \
	  SLICE_NETLIST=$(ECO_RESULTS)/6_final.v SLICE_SCAN_CHAINS=$(ECO_RESULTS)/scan_chains.txt
endif
