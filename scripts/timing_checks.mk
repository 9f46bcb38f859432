.PHONY: flat-timing flat-timing-fault

# flat timing of qru_top with every slice as its own netlist and parasitics
export FLAT_OUT ?= build/flat_timing
export FLAT_TOP_NETLIST ?= build/qru_top/results/6_final.v
export FLAT_SLICE_NETLIST ?= build/qru_slice/results/6_final.v
export FLAT_TOP_SPEF ?= build/qru_top/results/6_final.spef
export FLAT_SLICE_SPEF ?= build/qru_slice/results/6_final.spef
export FLAT_FUNC_SDC ?= constraints/qru_top.func.sdc
export FLAT_SHIFT_SDC ?= constraints/qru_top.shift.sdc
export FLAT_SLICES ?= u_slice0 u_slice1 u_slice2 u_slice3
export FLAT_SESSIONS ?= func_slow func_fast shift_slow shift_fast
export FLAT_TIMEOUT ?= 3600

# standard cells in every threshold flavour the two levels use, then the srams
FLAT_LIB_DIR ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
FLAT_VT_TAGS ?= R L SL
FLAT_SRAM_LIBERTY = $(FLAT_LIB_DIR)/fakeram_256x128.lib $(FLAT_LIB_DIR)/fakeram7_128x64.lib
flat_cells = $(foreach tag,$(FLAT_VT_TAGS),\
  $(FLAT_LIB_DIR)/asap7sc7p5t_AO_$(tag)VT_$(1)_nldm_211120.lib.gz \
  $(FLAT_LIB_DIR)/asap7sc7p5t_INVBUF_$(tag)VT_$(1)_nldm_220122.lib.gz \
  $(FLAT_LIB_DIR)/asap7sc7p5t_OA_$(tag)VT_$(1)_nldm_211120.lib.gz \
  $(FLAT_LIB_DIR)/asap7sc7p5t_SEQ_$(tag)VT_$(1)_nldm_220123.lib \
  $(FLAT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(tag)VT_$(1)_nldm_211120.lib.gz)
export FLAT_SLOW_LIBERTY ?= $(strip $(call flat_cells,SS) $(FLAT_SRAM_LIBERTY))
export FLAT_FAST_LIBERTY ?= $(strip $(call flat_cells,FF) $(FLAT_SRAM_LIBERTY))

flat-timing:
	bash scripts/flat_timing/run.sh

# the check must fail on a missing slice SPEF and on one whose nets are renamed, so this target succeeds only
# when both runs fail
FLAT_FAULT_OUT ?= build/flat_timing_fault

flat-timing-fault:
	rm -rf $(FLAT_FAULT_OUT)
	mkdir -p $(FLAT_FAULT_OUT)
	if FLAT_OUT=$(FLAT_FAULT_OUT)/missing FLAT_SLICE_SPEF=$(FLAT_FAULT_OUT)/absent.spef \
	  bash scripts/flat_timing/run.sh; then \
	  echo "flat timing passed without a slice SPEF"; exit 1; fi
	sed 's/^\*D_NET \([^ ]*\)/*D_NET \1_renamed/' $(FLAT_SLICE_SPEF) > $(FLAT_FAULT_OUT)/renamed.spef
	if FLAT_OUT=$(FLAT_FAULT_OUT)/renamed FLAT_SLICE_SPEF=$(FLAT_FAULT_OUT)/renamed.spef FLAT_SESSIONS=func_slow \
	  bash scripts/flat_timing/run.sh; then \
	  echo "flat timing passed with renamed slice nets"; exit 1; fi
	@echo "flat timing failed on both faults, as it must"
