export TMPDIR := /tmp
export PYTHONDONTWRITEBYTECODE := 1

ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile
SLICE_FLOW := $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/qru_slice/config.mk
TOP_FLOW := $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/qru_top/config.mk
SLICE_RESULTS := build/qru_slice/results
TOP_RESULTS := build/qru_top/results

include model/model.mk

.PHONY: all ci bench slice-synth slice-place slice slice-views top-synth top-place top views signoff \
	check-placed check-floorplan early-slice early-top clean

all: views

# testbench and specification lock on both levels
bench:
	signoff run signoff/qru_top.toml --only lock,design,bench --out build/signoff/bench/qru_top
	signoff run signoff/qru_slice.toml --only lock,design,bench --out build/signoff/bench/qru_slice

# qru_slice
slice-synth:
	$(SLICE_FLOW) synth

slice-place:
	$(SLICE_FLOW) place

slice:
	$(SLICE_FLOW) finish

check-placed:
	$(SLICE_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/check_placed.tcl RUN_LOG_NAME_STEM=check_placed

check-floorplan:
	openroad -exit -no_splash scripts/check_floorplan.tcl

# abstract and timing views for the top, one corner a session so that each view keeps its own delays
SLICE_ABSTRACT_SOURCE ?= 5_1_grt
SLICE_VIEWS := build/qru_slice/views

slice-views:
	mkdir -p $(SLICE_VIEWS)
	for corner in slow fast; do \
	  $(SLICE_FLOW) ABSTRACT_SOURCE=$(SLICE_ABSTRACT_SOURCE) CORNERS=$$corner do-generate_abstract || exit 1; \
	  cp $(SLICE_RESULTS)/qru_slice_$$corner.lib $(SLICE_VIEWS)/ || exit 1; \
	done
	$(SLICE_FLOW) ABSTRACT_SOURCE=$(SLICE_ABSTRACT_SOURCE) CORNERS=typical \
	  'TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' do-generate_abstract
	cp $(SLICE_RESULTS)/qru_slice_typical.lib $(SLICE_RESULTS)/qru_slice.lef $(SLICE_VIEWS)/

early-slice: slice-place
	signoff run signoff/qru_slice.toml --early $(SLICE_RESULTS)/3_place.odb --out build/signoff/early/qru_slice

# qru_top
top-synth:
	$(TOP_FLOW) synth

top-place:
	$(TOP_FLOW) place

top:
	$(TOP_FLOW) finish

early-top: top-synth
	signoff run signoff/qru_top.toml --early $(TOP_RESULTS)/1_2_yosys.v --out build/signoff/early/qru_top

ci:
	bash scripts/ci.sh

clean:
	rm -rf build/*

# layout picture of a database: make picture ODB=build/qru_slice/results/3_place.odb PNG=runs/img/NAME.png
picture:
	ODB=$(ODB) DUMP=build/picture.boxes openroad -exit -no_init -no_splash scripts/layout_dump.tcl
	$${PYTHON_EXE:-python3} scripts/layout_picture.py build/picture.boxes $(PNG)
