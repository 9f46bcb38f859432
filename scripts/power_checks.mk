POWER_CHECKS := scripts/power_checks
POWER_CHECKS_DIR ?= build/power_checks
POWER_PYTHON ?= python3
POWER_PLATFORM := $(FLOW_HOME)/platforms/asap7
POWER_OPENROAD := openroad -exit -no_init -no_splash

.PHONY: slvt-share slvt-share-fault idle-power idle-power-fault ir-split ir-split-fault

# SLVT share of each level
SLVT_LIMIT_PCT := 25
SLVT_SLICE_DB ?= build/qru_slice/results/6_final.odb
SLVT_TOP_DB ?= build/qru_top/results/6_final.odb
SLVT_RUN := SLVT_LIMIT_PCT=$(SLVT_LIMIT_PCT) $(POWER_OPENROAD) $(POWER_CHECKS)/slvt_share.tcl
SLVT_FAULT_DB := $(POWER_CHECKS_DIR)/fault/qru_slice_slvt.odb

slvt-share:
	@status=0; \
	SLVT_LEVEL=qru_slice SLVT_DB=$(SLVT_SLICE_DB) $(SLVT_RUN) || status=1; \
	SLVT_LEVEL=qru_top SLVT_DB=$(SLVT_TOP_DB) $(SLVT_RUN) || status=1; \
	exit $$status

slvt-share-fault:
	mkdir -p $(dir $(SLVT_FAULT_DB))
	SLVT_DB=$(SLVT_SLICE_DB) SLVT_FAULT_DB=$(SLVT_FAULT_DB) $(POWER_OPENROAD) $(POWER_CHECKS)/slvt_fault.tcl
	@log=$(POWER_CHECKS_DIR)/fault/slvt-share.log; \
	if SLVT_LEVEL=qru_slice SLVT_DB=$(SLVT_FAULT_DB) $(SLVT_RUN) >$$log 2>&1; then \
	  cat $$log; echo "slvt-share-fault: the check passed $(SLVT_FAULT_DB)"; exit 1; \
	fi; \
	cat $$log; \
	grep -q "qru_slice FAIL SLVT share" $$log || { echo "slvt-share-fault: the check failed, but not on the share"; exit 1; }; \
	echo "slvt-share-fault: the check failed on the faulty database, as it must"

# idle against full-load standard-cell power, from a gate-level simulation of both levels
POWER_DIR := $(POWER_CHECKS_DIR)/power
POWER_TOP_NETLIST ?= build/qru_top/results/6_final.v
POWER_SLICE_NETLIST ?= build/qru_slice/results/6_final.v
POWER_TOP_SPEF ?= build/qru_top/results/6_final.spef
POWER_SLICE_SPEF ?= build/qru_slice/results/6_final.spef
POWER_SDC ?= build/qru_top/results/6_final.sdc
POWER_SRAM_MODEL ?= $(POWER_CHECKS)/fakeram_256x128.sv
POWER_BENCH ?= tb/qru_tb.sv
POWER_IDLE_SAIF ?= $(POWER_DIR)/idle.saif
POWER_WORKLOAD_SAIF ?= $(POWER_DIR)/workload.saif
POWER_WINDOW_NS ?= 10000
POWER_IDLE_LIMIT_PCT := 15
POWER_MIN_ANNOTATED_PCT := 95
POWER_SIM_TIMEOUT_S ?= 3600
POWER_STA_TIMEOUT_S ?= 3600
POWER_SCOPE := TOP/power_bench/bench/dut
POWER_PERIOD_NS = $(shell $(POWER_PYTHON) -c 'import json; print(json.load(open("designs/qru_top.json"))["clocks"][0]["period_ns"])')

# the platform's typical-corner list, in every threshold flavour
POWER_TC_TEMPLATE = $(shell awk '/^export TC_NLDM_LIB_FILES_T/ {on = 1} on {print; if ($$NF != "\\") exit}' \
  $(POWER_PLATFORM)/config.mk | grep -o '[^/ ]*PLACEHOLDER[^ ]*')
POWER_LIB_FILES = $(foreach vt,L R SL,$(addprefix $(POWER_PLATFORM)/lib/NLDM/,$(subst PLACEHOLDER,$(vt),$(POWER_TC_TEMPLATE))))
POWER_MACRO_LIBS := $(POWER_PLATFORM)/lib/NLDM/fakeram_256x128.lib $(POWER_PLATFORM)/lib/NLDM/fakeram7_128x64.lib

POWER_CELL_MODELS := $(POWER_DIR)/cell_models.v
POWER_SIM := $(POWER_DIR)/sim/power_sim
POWER_SIM_SOURCES := $(POWER_CELL_MODELS) $(POWER_SRAM_MODEL) rtl/macros/fakeram7_128x64.sv \
  $(POWER_SLICE_NETLIST) $(POWER_TOP_NETLIST) $(POWER_BENCH) $(POWER_CHECKS)/power_bench.sv
POWER_STA_ENV = POWER_LIB_FILES="$(POWER_LIB_FILES)" POWER_MACRO_LIBS="$(POWER_MACRO_LIBS)" \
  POWER_SLICE_NETLIST=$(POWER_SLICE_NETLIST) POWER_TOP_NETLIST=$(POWER_TOP_NETLIST) \
  POWER_SLICE_SPEF=$(POWER_SLICE_SPEF) POWER_TOP_SPEF=$(POWER_TOP_SPEF) POWER_SDC=$(POWER_SDC) \
  POWER_SCOPE=$(POWER_SCOPE) POWER_MIN_ANNOTATED_PCT=$(POWER_MIN_ANNOTATED_PCT)

$(POWER_CELL_MODELS): $(POWER_CHECKS)/cell_models.tcl
	@test $(words $(POWER_LIB_FILES)) -eq 15 || { echo "idle-power: FAIL $(words $(POWER_LIB_FILES)) typical Liberty files found, not 15"; exit 1; }
	mkdir -p $(@D)
	@POWER_LIB_FILES="$(POWER_LIB_FILES)" POWER_CELL_MODELS=$@.part yosys -q -c $(POWER_CHECKS)/cell_models.tcl
	mv $@.part $@

# yosys names most instances and nets with a leading underscore, which Verilator leaves out of the trace
# unless told
# the netlists are copied first, so that a flow run that rewrites them during the build is caught later
$(POWER_SIM): $(POWER_SIM_SOURCES) $(POWER_CHECKS)/power_main.cpp
	rm -rf $(@D)
	mkdir -p $(@D)
	cp $(POWER_SLICE_NETLIST) $(@D)/qru_slice.v
	cp $(POWER_TOP_NETLIST) $(@D)/qru_top.v
	verilator --cc --exe --build --timing --trace-saif --trace-underscore -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --top-module power_bench -j 2 -MAKEFLAGS 'OPT_FAST=-O1 OPT_GLOBAL=-O1' --Mdir $(@D)/obj -o ../power_sim \
	  $(filter-out $(POWER_SLICE_NETLIST) $(POWER_TOP_NETLIST),$(POWER_SIM_SOURCES)) $(@D)/qru_slice.v $(@D)/qru_top.v \
	  $(POWER_CHECKS)/power_main.cpp >$(@D)/build.log 2>&1 \
	  || { tail -20 $(@D)/build.log; echo "idle-power: FAIL the gate-level bench did not build"; exit 1; }

$(POWER_DIR)/%.saif: $(POWER_SIM) $(POWER_CHECKS)/saif_names.py
	rm -f $@ $@.raw $@.part
	@test -n "$(POWER_PERIOD_NS)" || { echo "idle-power: FAIL no clock period in designs/qru_top.json"; exit 1; }
	@echo "idle-power: simulating +test=$* on the netlists"
	@start=$$(date +%s); \
	timeout $(POWER_SIM_TIMEOUT_S) $(POWER_SIM) +test=$* +period_ns=$(POWER_PERIOD_NS) +power_window_ns=$(POWER_WINDOW_NS) \
	  +power_saif=$@.raw >$(POWER_DIR)/$*.log 2>&1; status=$$?; \
	grep "^power_\|BENCH" $(POWER_DIR)/$*.log | head -20; \
	echo "idle-power: +test=$* ran $$(( $$(date +%s) - start )) s, exit status $$status"; \
	test $$status -eq 0 || { echo "idle-power: FAIL the +test=$* run stopped with status $$status"; exit 1; }; \
	grep -q "^BENCH PASS" $(POWER_DIR)/$*.log && ! grep -q "BENCH FAIL" $(POWER_DIR)/$*.log \
	  || { echo "idle-power: FAIL the bench did not pass +test=$* on the netlists"; exit 1; }; \
	grep -q "^power_bench: WINDOW PASS" $(POWER_DIR)/$*.log \
	  || { echo "idle-power: FAIL no clean activity window in +test=$*"; exit 1; }
	$(POWER_PYTHON) $(POWER_CHECKS)/saif_names.py $@.raw $@.part
	rm $@.raw
	mv $@.part $@

# both activities are judged in sessions of their own, so that no annotation carries over
POWER_JUDGE = \
	mkdir -p $(1); \
	cmp -s $(POWER_SLICE_NETLIST) $(POWER_DIR)/sim/qru_slice.v && cmp -s $(POWER_TOP_NETLIST) $(POWER_DIR)/sim/qru_top.v \
	  || { echo "idle-power: FAIL the netlists differ from the ones simulated, remove $(POWER_DIR)/sim to rebuild"; exit 1; }; \
	$(POWER_STA_ENV) POWER_SLICE_SPEF=$(4) POWER_LABEL=idle POWER_ACTIVITY=$(2) POWER_RESULT=$(1)/idle.power \
	  timeout $(POWER_STA_TIMEOUT_S) sta -no_init -no_splash -exit $(POWER_CHECKS)/idle_power.tcl >$(1)/idle.sta.log 2>&1 \
	  || { grep "^idle-power" $(1)/idle.sta.log; tail -5 $(1)/idle.sta.log; echo "idle-power: FAIL the idle power run"; exit 1; }; \
	grep "^idle-power" $(1)/idle.sta.log; \
	$(POWER_STA_ENV) POWER_SLICE_SPEF=$(4) POWER_LABEL=workload POWER_ACTIVITY=$(3) POWER_RESULT=$(1)/workload.power \
	  timeout $(POWER_STA_TIMEOUT_S) sta -no_init -no_splash -exit $(POWER_CHECKS)/idle_power.tcl >$(1)/workload.sta.log 2>&1 \
	  || { grep "^idle-power" $(1)/workload.sta.log; tail -5 $(1)/workload.sta.log; echo "idle-power: FAIL the workload power run"; exit 1; }; \
	grep "^idle-power" $(1)/workload.sta.log; \
	$(POWER_PYTHON) $(POWER_CHECKS)/power_ratio.py $(1)/idle.power $(1)/workload.power --limit $(POWER_IDLE_LIMIT_PCT)

idle-power: $(POWER_IDLE_SAIF) $(POWER_WORKLOAD_SAIF)
	@rm -f $(POWER_DIR)/judge/*.power
	@$(call POWER_JUDGE,$(POWER_DIR)/judge,$(POWER_IDLE_SAIF),$(POWER_WORKLOAD_SAIF),$(POWER_SLICE_SPEF))

# the two activities swapped, then a missing slice SPEF
idle-power-fault: $(POWER_IDLE_SAIF) $(POWER_WORKLOAD_SAIF)
	@dir=$(POWER_CHECKS_DIR)/fault/power; rm -rf $$dir; mkdir -p $$dir; \
	if ( $(call POWER_JUDGE,$$dir/swapped,$(POWER_WORKLOAD_SAIF),$(POWER_IDLE_SAIF),$(POWER_SLICE_SPEF)) ) >$$dir/swapped.log 2>&1; then \
	  cat $$dir/swapped.log; echo "idle-power-fault: the check passed swapped activities"; exit 1; \
	fi; \
	cat $$dir/swapped.log; \
	grep -q "FAIL idle standard-cell power is .* over" $$dir/swapped.log \
	  || { echo "idle-power-fault: the swapped run failed, but not on the ratio"; exit 1; }; \
	if ( $(call POWER_JUDGE,$$dir/spef,$(POWER_IDLE_SAIF),$(POWER_WORKLOAD_SAIF),$$dir/missing.spef) ) >$$dir/spef.log 2>&1; then \
	  cat $$dir/spef.log; echo "idle-power-fault: the check passed a missing SPEF"; exit 1; \
	fi; \
	cat $$dir/spef.log; \
	grep -q "FAIL cannot read the slice SPEF" $$dir/spef.log \
	  || { echo "idle-power-fault: the missing SPEF failed, but not on the SPEF"; exit 1; }; \
	echo "idle-power-fault: the check failed on both faults, as it must"

# static IR drop of slice and top together, from the sign-off reports
IR_SLICE_REPORT ?= build/signoff/qru_slice/report.json
IR_TOP_REPORT ?= build/signoff/qru_top/report.json
IR_RUN := $(POWER_PYTHON) $(POWER_CHECKS)/ir_split.py --slice-budget 1.0 --top-budget 2.0 --limit 3.0

ir-split:
	@$(IR_RUN) --slice $(IR_SLICE_REPORT) --top $(IR_TOP_REPORT)

ir-split-fault:
	@dir=$(POWER_CHECKS_DIR)/fault/ir; rm -rf $$dir; \
	for case in clean over missing; do \
	  $(POWER_PYTHON) $(POWER_CHECKS)/ir_fixture.py $$dir/$$case $$case || exit 1; \
	  echo "ir-split-fault: $$case reports"; \
	  $(IR_RUN) --slice $$dir/$$case/qru_slice/report.json --top $$dir/$$case/qru_top/report.json >$$dir/$$case.log 2>&1; \
	  status=$$?; cat $$dir/$$case.log; \
	  if [ $$case = clean ]; then \
	    test $$status -eq 0 || { echo "ir-split-fault: the clean reports failed"; exit 1; }; \
	  else \
	    test $$status -ne 0 || { echo "ir-split-fault: the check passed the $$case reports"; exit 1; }; \
	  fi; \
	done; \
	grep -q "FAIL VDD slice .* is over 3%" $$dir/over.log || { echo "ir-split-fault: no failure on the sum"; exit 1; }; \
	grep -q "FAIL qru_top .*no key checks.ir" $$dir/missing.log || { echo "ir-split-fault: no failure on the missing section"; exit 1; }; \
	echo "ir-split-fault: the check failed on both faulty reports, as it must"
