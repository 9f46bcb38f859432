export TMPDIR := /tmp
export PYTHONDONTWRITEBYTECODE := 1

ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile
SLICE_FLOW := $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/qru_slice/config.mk
TOP_FLOW := $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/qru_top/config.mk
SLICE_RESULTS := build/qru_slice/results
TOP_RESULTS := build/qru_top/results

include model/model.mk eco/eco.mk eco/eco_flow.mk

.PHONY: all ci bench slice-synth slice-place slice slice-closure slice-views top-synth top-place top top-closure top-views handoff handoff-copy signoff \
	check-placed check-floorplan early-slice early-top clean

all: handoff

include scripts/sim_checks.mk scripts/timing_checks.mk scripts/power_checks.mk scripts/layout_checks.mk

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

# the repair stage on the routed database, where a timing pass with the sign-off parasitics finds a miss
slice-closure: $(SLICE_RESULTS)/closure.done

$(SLICE_RESULTS)/closure.done $(TOP_RESULTS)/closure.done: build/%/results/closure.done: build/%/results/6_final.odb
	scripts/timing_closure.sh $*
	touch $@

# abstract and timing views, one corner a session so that each view keeps its own delays; the views of the corners
# in VIEW_EARLY_CORNERS, where hold is judged, give each clock-to-output arc its early arrival
VIEW_EARLY_CORNERS ?= fast
write_views = for corner in slow fast typical; do $(1) RUN_LOG_NAME_STEM=views_$$corner VIEW_CORNER=$$corner \
	VIEW_EARLY_CORNERS="$(VIEW_EARLY_CORNERS)" || exit 1; done

SLICE_VIEW_STAGE ?= 6_final
SLICE_VIEWS := build/qru_slice/views
SLICE_VIEW := $(SLICE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl VIEW_STAGE=$(SLICE_VIEW_STAGE) \
	VIEWS_DIR=$(CURDIR)/$(SLICE_VIEWS)

# written again only when the slice's database changes, since a new LEF makes the top's flow start over
slice-views: $(SLICE_VIEWS)/qru_slice_typical.lib

$(SLICE_VIEWS)/qru_slice_typical.lib: $(SLICE_RESULTS)/$(SLICE_VIEW_STAGE).odb
	$(call write_views,$(SLICE_VIEW))

early-slice: slice-place
	signoff run signoff/qru_slice.toml --early $(SLICE_RESULTS)/3_place.odb --out build/signoff/early/qru_slice

# qru_top
top-synth:
	$(TOP_FLOW) synth

top-place:
	$(TOP_FLOW) place

top:
	$(TOP_FLOW) finish

top-closure: $(TOP_RESULTS)/closure.done

TOP_VIEWS := build/qru_top/views
TOP_VIEW := $(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl VIEW_STAGE=6_final VIEWS_DIR=$(CURDIR)/$(TOP_VIEWS)

top-views: $(TOP_VIEWS)/qru_top_typical.lib

$(TOP_VIEWS)/qru_top_typical.lib: $(TOP_RESULTS)/6_final.odb
	$(call write_views,$(TOP_VIEW))

early-top: top-synth
	signoff run signoff/qru_top.toml --early $(TOP_RESULTS)/1_2_yosys.v --out build/signoff/early/qru_top

ci:
	bash scripts/ci.sh

# every level from RTL to GDS, the sign-off command on each, and the project's own checks
signoff:
	bash scripts/signoff.sh

# hand-off views of both revisions and both levels: GDS, netlist, SPEF, SDC, LEF, Liberty and the final timing report
HANDOFF := build/handoff

handoff: slice slice-closure slice-views top top-closure top-views
	$(MAKE) eco ECO_LEVEL=qru_slice
	$(MAKE) eco ECO_LEVEL=qru_top
	$(MAKE) handoff-copy

# the copy alone, from results already built
handoff-copy:
	for revision in base eco; do \
	  for level in qru_slice qru_top; do \
	    work=build/$$level; [ $$revision = base ] || work=build/$${level}_eco; \
	    folder=$(HANDOFF)/$$revision/$$level; \
	    mkdir -p $$folder && \
	    for stem in 6_final.gds 6_final.v 6_final.spef; do \
	      cp $$work/results/$$stem $$folder/$$level.$${stem#6_final.} || exit 1; \
	    done && \
	    cp $$work/views/* constraints/$$level.*.sdc $$work/reports/6_finish.rpt $$folder/ || exit 1; \
	  done; \
	done

clean:
	rm -rf build/*

# layout picture of a database: make picture ODB=build/qru_slice/results/3_place.odb PNG=runs/img/NAME.png
picture:
	ODB=$(ODB) DUMP=build/picture.boxes openroad -exit -no_init -no_splash scripts/layout_dump.tcl
	$${PYTHON_EXE:-python3} scripts/layout_picture.py build/picture.boxes $(PNG)
