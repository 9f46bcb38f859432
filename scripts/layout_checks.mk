TAP_CHECK := $(PYTHON_EXE) scripts/tap_check/tap_check.py
TAP_CHECK_GDS ?= build/qru_top/results/6_final.gds
TAP_CHECK_DIR ?= build/tap_check

.PHONY: tap-check tap-check-fault

# every n-well of the merged top GDS reaches a tap
tap-check:
	$(TAP_CHECK) $(TAP_CHECK_GDS)

tap-check-fault:
	mkdir -p $(TAP_CHECK_DIR)
	$(TAP_CHECK) $(TAP_CHECK_GDS) --fault $(TAP_CHECK_DIR)/fault.gds
	@if $(TAP_CHECK) $(TAP_CHECK_DIR)/fault.gds > $(TAP_CHECK_DIR)/fault.log 2>&1; then \
	  cat $(TAP_CHECK_DIR)/fault.log; echo "tap-check-fault: the check passed a GDS without the top's taps"; exit 1; \
	fi; \
	grep -q "without a tap" $(TAP_CHECK_DIR)/fault.log || { cat $(TAP_CHECK_DIR)/fault.log; echo "tap-check-fault: the check failed, but not on the wells"; exit 1; }; \
	tail -1 $(TAP_CHECK_DIR)/fault.log; echo "tap-check-fault: the check failed on the GDS without the top's taps, as it must"

# every clock net of the base keeps its wires in the ECO, but the leaves whose pins changed
CLOCK_WIRES_BASE ?= build/qru_slice/results/6_final.odb
CLOCK_WIRES_ECO ?= build/qru_slice_eco/results/6_final.odb
CLOCK_WIRES_DIR ?= build/clock_wires
CLOCK_WIRES_OPENROAD := openroad -exit -no_init -no_splash -threads 4
CLOCK_WIRES_RUN = CLOCK_WIRES_BASE=$(1) CLOCK_WIRES_ECO=$(2) CLOCK_WIRES_REPORT=$(3) \
	$(CLOCK_WIRES_OPENROAD) scripts/clock_wires/clock_wires.tcl > $(3:.txt=.log) 2>&1; status=$$?; \
	cat $(3) 2>/dev/null; \
	test $$status -eq 0 && grep -q '^PASS' $(3) 2>/dev/null \
	  || { test -s $(3) || tail -5 $(3:.txt=.log); echo "clock-wires: failed (exit status $$status)"; exit 1; }

.PHONY: clock-wires clock-wires-fault

clock-wires:
	@mkdir -p $(CLOCK_WIRES_DIR)
	@$(call CLOCK_WIRES_RUN,$(CLOCK_WIRES_BASE),$(CLOCK_WIRES_ECO),$(CLOCK_WIRES_DIR)/report.txt)

# the base against itself, against a copy without its longest clock wire, and against a file that is no database
clock-wires-fault:
	@dir=$(CLOCK_WIRES_DIR)/fault; rm -rf $$dir; mkdir -p $$dir; \
	CLOCK_WIRES_BASE=$(CLOCK_WIRES_BASE) CLOCK_WIRES_FAULT_DB=$$dir/destroyed.odb \
	  $(CLOCK_WIRES_OPENROAD) scripts/clock_wires/clock_wires_fault.tcl > $$dir/destroyed_make.log 2>&1 \
	  || { tail -5 $$dir/destroyed_make.log; echo "clock-wires-fault: no faulty copy"; exit 1; }; \
	victim=$$(sed -n 's/^clock-wires-fault: wire of \(.*\) destroyed$$/\1/p' $$dir/destroyed_make.log); \
	echo "clock-wires-fault: $$victim lost its wire in $$dir/destroyed.odb"; \
	( $(call CLOCK_WIRES_RUN,$(CLOCK_WIRES_BASE),$(CLOCK_WIRES_BASE),$$dir/same.txt) ) \
	  || { echo "clock-wires-fault: the check failed the base against itself"; exit 1; }; \
	if ( $(call CLOCK_WIRES_RUN,$(CLOCK_WIRES_BASE),$$dir/destroyed.odb,$$dir/destroyed.txt) ); then \
	  echo "clock-wires-fault: the check passed a copy without the wire of $$victim"; exit 1; \
	fi; \
	grep -qF "$$victim (no wire)" $$dir/destroyed.txt \
	  || { echo "clock-wires-fault: the check failed, but not on $$victim"; exit 1; }; \
	head -c 4096 $(CLOCK_WIRES_BASE) > $$dir/truncated.odb; \
	if ( $(call CLOCK_WIRES_RUN,$(CLOCK_WIRES_BASE),$$dir/truncated.odb,$$dir/truncated.txt) ); then \
	  echo "clock-wires-fault: the check passed a truncated database"; exit 1; \
	fi; \
	echo "clock-wires-fault: the check failed on both faults, as it must"
