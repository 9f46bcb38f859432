SIM_PYTHON ?= python3
SIM_CHECKS_DIR ?= build/sim_checks

RESET_CHECK_RTL ?= rtl
RESET_CHECK_RUNS ?= top-ready-low,top-ready-high,slice-gate-open,slice-gate-closed
RESET_FAULT_RUNS ?= top-ready-low,top-ready-high,slice-gate-open

SLICE_NETLIST ?= build/qru_slice/results/6_final.v
TOP_NETLIST ?= build/qru_top/results/6_final.v
SLICE_SCAN_CHAINS ?= build/qru_slice/results/scan_chains.txt
TOP_SCAN_CHAINS ?= build/qru_top/results/scan_chains.txt
SCAN_FLUSH_LEVELS ?= slice top
SCAN_FLUSH_SIMULATOR ?= verilator
SCAN_FAULT_LEVEL ?= slice

RESET_CHECK := $(SIM_PYTHON) scripts/reset_check/reset_check.py
SCAN_FLUSH := $(SIM_PYTHON) scripts/scan_flush/scan_flush.py --simulator $(SCAN_FLUSH_SIMULATOR)
RESET_FAULT_DIR := $(SIM_CHECKS_DIR)/reset_fault
SCAN_FAULT_DIR := $(SIM_CHECKS_DIR)/scan_fault

.PHONY: reset-check reset-check-fault scan-flush scan-flush-fault

# four-state reset
reset-check:
	$(RESET_CHECK) --rtl $(RESET_CHECK_RTL) --work $(SIM_CHECKS_DIR)/reset_check --runs $(RESET_CHECK_RUNS)

# the copy loses the reset of row_output's port_valid and of ring_port_in's credit_pending, and every run must
# then see an unknown output
reset-check-fault:
	rm -rf $(RESET_FAULT_DIR)
	mkdir -p $(RESET_FAULT_DIR)/rtl
	cp -R $(RESET_CHECK_RTL)/. $(RESET_FAULT_DIR)/rtl/
	sed -i "/port_valid <= 1'b0;/d" $(RESET_FAULT_DIR)/rtl/row_output.sv
	sed -i "/credit_pending <= '0;/d" $(RESET_FAULT_DIR)/rtl/ring_port_in.sv
	test "$$(diff -r $(RESET_CHECK_RTL) $(RESET_FAULT_DIR)/rtl | grep -c '^<')" = 2
	$(RESET_CHECK) --rtl $(RESET_FAULT_DIR)/rtl --work $(RESET_FAULT_DIR) --runs $(RESET_FAULT_RUNS) --expect-fault

# scan flush of the final netlists
scan-flush:
	status=0; \
	for level in $(SCAN_FLUSH_LEVELS); do \
	  $(SCAN_FLUSH) --level $$level --slice-netlist $(SLICE_NETLIST) --slice-chains $(SLICE_SCAN_CHAINS) \
	    --top-netlist $(TOP_NETLIST) --top-chains $(TOP_SCAN_CHAINS) --work $(SIM_CHECKS_DIR)/scan_flush/$$level \
	    || status=1; \
	done; \
	exit $$status

# one scan input of the level's own netlist is moved to its flop's D net, and the flush must see a broken chain
ifeq ($(SCAN_FAULT_LEVEL),top)
SCAN_FAULT_SOURCE := $(TOP_NETLIST)
SCAN_FAULT_NETLISTS := --slice-netlist $(SLICE_NETLIST) --top-netlist $(SCAN_FAULT_DIR)/netlist.v
else
SCAN_FAULT_SOURCE := $(SLICE_NETLIST)
SCAN_FAULT_NETLISTS := --slice-netlist $(SCAN_FAULT_DIR)/netlist.v --top-netlist $(TOP_NETLIST)
endif

scan-flush-fault:
	rm -rf $(SCAN_FAULT_DIR)
	mkdir -p $(SCAN_FAULT_DIR)
	$(SIM_PYTHON) scripts/scan_flush/move_scan_input.py $(SCAN_FAULT_SOURCE) $(SCAN_FAULT_DIR)/netlist.v
	$(SCAN_FLUSH) --level $(SCAN_FAULT_LEVEL) $(SCAN_FAULT_NETLISTS) --slice-chains $(SLICE_SCAN_CHAINS) \
	  --top-chains $(TOP_SCAN_CHAINS) --work $(SCAN_FAULT_DIR) --expect-fault
