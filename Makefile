# ===========================================================================
# Makefile
# Synthesis, slice layout and checks of the warp-demosaic unit
# ===========================================================================

include tools/tools.mk

SHELL := /bin/bash
.DELETE_ON_ERROR:
.PHONY: FORCE all ci synth-slice place-slice synth-top equiv-slice \
        bench-slice bench-top early-slice early-top floorplan-check image-slice flat-timing clean

STAMP := scripts/stamp.sh

SLICE       := wdu_slice
TOP         := wdu_top
SLICE_BUILD := build/$(SLICE)
TOP_BUILD   := build/$(TOP)

SLICE_RTL := $(shell $(PYTHON) scripts/design_files.py designs/$(SLICE).json)
TOP_RTL   := $(shell $(PYTHON) scripts/design_files.py design.json)

SLICE_SDC := constraints/$(SLICE)_func.sdc
TOP_SDC   := constraints/$(TOP)_func.sdc

all: place-slice synth-top

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

synth-slice: $(SLICE_BUILD)/synth/$(SLICE).v
synth-top:   $(TOP_BUILD)/synth/$(TOP).v

# $(call synthesis,design,build,rtl,sdc)
define synthesis
$(2)/synth/inputs.sha256: FORCE
	@$(STAMP) $$@ tools/synth.tcl flow/$(1)/config.mk $(3) constraints/$(1)*.sdc /opt/signoff/sdc.tcl \
	  -- "$(SYNTH_VERSION)" THREADS=$(THREADS)

$(2)/synth/$(1).v: $(2)/synth/inputs.sha256
	rm -rf $(2)/synth/stages
	SYNTH_TOP=$(1) SYNTH_OUT=$(2)/synth SYNTH_SDC=$(4) SYNTH_FILES="$(3)" \
	SYNTH_CONFIG=flow/$(1)/config.mk SYNTH_THREADS=$(THREADS) \
	  $(SYNTH_RUN) > $(2)/synth/synth.log 2>&1 || { tail -n 30 $(2)/synth/synth.log; exit 1; }
	cat $(2)/synth/summary.rpt
endef

$(eval $(call synthesis,$(SLICE),$(SLICE_BUILD),$(SLICE_RTL),$(SLICE_SDC)))
$(eval $(call synthesis,$(TOP),$(TOP_BUILD),$(TOP_RTL),$(TOP_SDC)))

# ---------------------------------------------------------------------------
# Slice layout
# ---------------------------------------------------------------------------

place-slice: $(SLICE_BUILD)/place/$(SLICE).def

SLICE_FLOW_ENV := FLOW_DESIGN=$(SLICE) FLOW_BUILD=$(SLICE_BUILD) FLOW_SDC=$(SLICE_SDC) FLOW_THREADS=$(THREADS)
SLICE_FLOW_COMMON := flow/common.tcl flow/libraries.tcl flow/$(SLICE)/config.mk constraints/$(SLICE)*.sdc /opt/signoff/sdc.tcl

# $(call slice_stage,stage,previous result,scripts)
# The previous result is an input by content, through the hash, and by order
# alone, so that a stage redone with the same result leaves the next one.
define slice_stage
$(SLICE_BUILD)/$(1)/inputs.sha256: FORCE | $(2)
	@$(STAMP) $$@ $(3) $(SLICE_FLOW_COMMON) $(2) -- "$(PNR_VERSION)" THREADS=$(THREADS)

$(SLICE_BUILD)/$(1)/$(SLICE).odb $(SLICE_BUILD)/$(1)/$(SLICE).def &: $(SLICE_BUILD)/$(1)/inputs.sha256 | $(2)
	$(SLICE_FLOW_ENV) $(PNR_RUN) $(firstword $(3)) > $(SLICE_BUILD)/$(1)/$(1).log 2>&1 \
	  || { tail -n 30 $(SLICE_BUILD)/$(1)/$(1).log; exit 1; }
endef

$(eval $(call slice_stage,floorplan,$(SLICE_BUILD)/synth/$(SLICE).v,flow/$(SLICE)/floorplan.tcl))
$(eval $(call slice_stage,macros,$(SLICE_BUILD)/floorplan/$(SLICE).odb,flow/$(SLICE)/macros.tcl))
$(eval $(call slice_stage,pins,$(SLICE_BUILD)/macros/$(SLICE).odb,flow/$(SLICE)/pins.tcl))
$(eval $(call slice_stage,grid,$(SLICE_BUILD)/pins/$(SLICE).odb,flow/$(SLICE)/grid.tcl))
$(eval $(call slice_stage,scan,$(SLICE_BUILD)/grid/$(SLICE).odb,flow/scan_swap.tcl))
$(eval $(call slice_stage,place,$(SLICE_BUILD)/scan/$(SLICE).odb,flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl flow/report.tcl))

# Picture for a run record (make image-slice IMAGE=runs/NAME.png)
IMAGE ?= runs/$(SLICE)_place.png

image-slice: $(SLICE_BUILD)/place/$(SLICE).def
	IMAGE_DEF=$< IMAGE_FILE=$(IMAGE) IMAGE_RESOLUTION=0.2 $(IMAGE_RUN) flow/image.tcl \
	  > $(SLICE_BUILD)/place/image.log 2>&1 || { tail -n 30 $(SLICE_BUILD)/place/image.log; exit 1; }

# ---------------------------------------------------------------------------
# Slice clock tree and routing
# ---------------------------------------------------------------------------

.PHONY: cts-slice route-slice image-route-slice image-landing-slice

cts-slice:   $(SLICE_BUILD)/cts/$(SLICE).def
route-slice: $(SLICE_BUILD)/route/$(SLICE).def

# These stages run on six threads, fixed so that their results repeat on a
# shared machine. The count is private, so that the placement that they wait
# for keeps its own.
ROUTE_THREADS := 6

ROUTE_FLOW_ENV := FLOW_DESIGN=$(SLICE) FLOW_BUILD=$(SLICE_BUILD) FLOW_SDC=$(SLICE_SDC) FLOW_THREADS=$(ROUTE_THREADS)

# $(call route_stage,stage,previous result,scripts)
define route_stage
$(SLICE_BUILD)/$(1)/inputs.sha256: private THREADS := $(ROUTE_THREADS)
$(SLICE_BUILD)/$(1)/inputs.sha256: FORCE | $(2)
	@$(STAMP) $$@ $(3) $(SLICE_FLOW_COMMON) $(2) -- "$(PNR_VERSION)" THREADS=$$(THREADS)

$(SLICE_BUILD)/$(1)/$(SLICE).odb $(SLICE_BUILD)/$(1)/$(SLICE).def: private THREADS := $(ROUTE_THREADS)
$(SLICE_BUILD)/$(1)/$(SLICE).odb $(SLICE_BUILD)/$(1)/$(SLICE).def &: $(SLICE_BUILD)/$(1)/inputs.sha256 | $(2)
	$(ROUTE_FLOW_ENV) $$(PNR_RUN) $(firstword $(3)) > $(SLICE_BUILD)/$(1)/$(1).log 2>&1 \
	  || { tail -n 30 $(SLICE_BUILD)/$(1)/$(1).log; exit 1; }
endef

$(eval $(call route_stage,cts,$(SLICE_BUILD)/place/$(SLICE).odb,flow/cts.tcl))
$(eval $(call route_stage,route,$(SLICE_BUILD)/cts/$(SLICE).odb,flow/route.tcl))

# Picture of the routed slice (make image-route-slice ROUTE_IMAGE=runs/NAME.png)
ROUTE_IMAGE ?= runs/$(SLICE)_route.png

image-route-slice: $(SLICE_BUILD)/route/$(SLICE).def
	IMAGE_DEF=$< IMAGE_FILE=$(ROUTE_IMAGE) IMAGE_RESOLUTION=0.2 $(IMAGE_RUN) flow/image.tcl \
	  > $(SLICE_BUILD)/route/image.log 2>&1 || { tail -n 30 $(SLICE_BUILD)/route/image.log; exit 1; }

# Close-up of the grid's landings on a mesh macro's supply pins, with M4, V4
# and M5 alone (make image-landing-slice LANDING_IMAGE=runs/NAME.png)
LANDING_IMAGE      ?= runs/$(SLICE)_landing.png
LANDING_IMAGE_AREA ?= 90.9 17.4 91.8 18.5

image-landing-slice: $(SLICE_BUILD)/route/$(SLICE).def
	IMAGE_DEF=$< IMAGE_FILE=$(LANDING_IMAGE) IMAGE_AREA="$(LANDING_IMAGE_AREA)" IMAGE_RESOLUTION=0.002 \
	  $(IMAGE_RUN) flow/$(SLICE)/landing_image.tcl > $(SLICE_BUILD)/route/landing_image.log 2>&1 \
	  || { tail -n 30 $(SLICE_BUILD)/route/landing_image.log; exit 1; }

# ---------------------------------------------------------------------------
# Slice GDS
# ---------------------------------------------------------------------------

.PHONY: gds-slice

SLICE_DEF := $(SLICE_BUILD)/final/$(SLICE).def
SLICE_GDS := $(SLICE_BUILD)/final/$(SLICE).gds

gds-slice: $(SLICE_GDS)

# The routing stage writes the final database and DEF only when the router
# leaves no violation, and a missing one stops the targets that read them.
# They are read as they stand, so that streaming never reroutes.
$(SLICE_BUILD)/final/$(SLICE).odb $(SLICE_DEF): | $(SLICE_BUILD)/route/$(SLICE).def
	@test -f $@ || { echo "$@ is missing: the routing stage left router violations"; exit 1; }

$(SLICE_BUILD)/final/inputs.sha256: FORCE | $(SLICE_DEF)
	@$(STAMP) $@ flow/gds.py $(SLICE_DEF)

$(SLICE_GDS): $(SLICE_BUILD)/final/inputs.sha256
	FLOW_DESIGN=$(SLICE) GDS_DEF=$(SLICE_DEF) GDS_OUT=$@ $(STREAM_RUN) flow/gds.py \
	  > $(SLICE_BUILD)/final/gds.log 2>&1 || { tail -n 30 $(SLICE_BUILD)/final/gds.log; exit 1; }

# ---------------------------------------------------------------------------
# Slice views and top layout
# ---------------------------------------------------------------------------

.PHONY: views-slice place-top cts-top route-top gds-top image-top image-route-top image-grid-top bump-sources

# These stages run on four threads, fixed so that their results repeat. The
# count is private, so that a slice stage that they wait for keeps its own.
TOP_THREADS := 4

SLICE_VIEWS := $(SLICE_BUILD)/views/$(SLICE).lef \
               $(foreach corner,slow typical fast,$(SLICE_BUILD)/views/$(SLICE)_$(corner).lib)

SLICE_VIEW_GDS := $(SLICE_BUILD)/views/$(SLICE).gds

views-slice: $(SLICE_VIEWS) $(SLICE_VIEW_GDS)

VIEW_FLOW_ENV := FLOW_DESIGN=$(SLICE) FLOW_BUILD=$(SLICE_BUILD) FLOW_SDC=$(SLICE_SDC) FLOW_THREADS=$(TOP_THREADS)

# The views are written from the final database as it stands, like the GDS.
$(SLICE_BUILD)/views/inputs.sha256: private THREADS := $(TOP_THREADS)
$(SLICE_BUILD)/views/inputs.sha256: FORCE | $(SLICE_BUILD)/final/$(SLICE).odb
	@$(STAMP) $@ flow/$(SLICE)/abstract.tcl $(SLICE_FLOW_COMMON) $(SLICE_BUILD)/final/$(SLICE).odb \
	  -- "$(PNR_VERSION)" THREADS=$(THREADS)

# Each corner's view is written in a session of its own.
$(SLICE_VIEWS): private THREADS := $(TOP_THREADS)
$(SLICE_VIEWS) &: $(SLICE_BUILD)/views/inputs.sha256
	for corner in slow typical fast; do \
	  VIEW_CORNER=$$corner $(VIEW_FLOW_ENV) $(PNR_RUN) flow/$(SLICE)/abstract.tcl \
	    > $(SLICE_BUILD)/views/$$corner.log 2>&1 || { tail -n 30 $(SLICE_BUILD)/views/$$corner.log; exit 1; }; \
	done

$(SLICE_VIEW_GDS): $(SLICE_GDS)
	cp $< $@

place-top: $(TOP_BUILD)/place/$(TOP).def
cts-top:   $(TOP_BUILD)/cts/$(TOP).def
route-top: $(TOP_BUILD)/route/$(TOP).def

TOP_FLOW_ENV := FLOW_DESIGN=$(TOP) FLOW_BUILD=$(TOP_BUILD) FLOW_SDC=$(TOP_SDC) FLOW_THREADS=$(TOP_THREADS)
TOP_FLOW_COMMON := flow/common.tcl flow/libraries.tcl flow/$(TOP)/config.mk constraints/$(TOP)*.sdc /opt/signoff/sdc.tcl \
                   $(SLICE_VIEWS)

# $(call top_stage,stage,previous result,scripts)
define top_stage
$(TOP_BUILD)/$(1)/inputs.sha256: private THREADS := $(TOP_THREADS)
$(TOP_BUILD)/$(1)/inputs.sha256: FORCE | $(2) $(SLICE_VIEWS)
	@$(STAMP) $$@ $(3) $(TOP_FLOW_COMMON) $(2) -- "$(PNR_VERSION)" THREADS=$$(THREADS)

$(TOP_BUILD)/$(1)/$(TOP).odb $(TOP_BUILD)/$(1)/$(TOP).def: private THREADS := $(TOP_THREADS)
$(TOP_BUILD)/$(1)/$(TOP).odb $(TOP_BUILD)/$(1)/$(TOP).def &: $(TOP_BUILD)/$(1)/inputs.sha256 | $(2)
	$(TOP_FLOW_ENV) $$(PNR_RUN) $(firstword $(3)) > $(TOP_BUILD)/$(1)/$(1).log 2>&1 \
	  || { tail -n 30 $(TOP_BUILD)/$(1)/$(1).log; exit 1; }
endef

$(eval $(call top_stage,floorplan,$(TOP_BUILD)/synth/$(TOP).v,flow/$(TOP)/floorplan.tcl))
$(eval $(call top_stage,pins,$(TOP_BUILD)/floorplan/$(TOP).odb,flow/$(TOP)/pins.tcl))
$(eval $(call top_stage,grid,$(TOP_BUILD)/pins/$(TOP).odb,flow/$(TOP)/grid.tcl))
$(eval $(call top_stage,scan,$(TOP_BUILD)/grid/$(TOP).odb,flow/scan_swap.tcl))
$(eval $(call top_stage,place,$(TOP_BUILD)/scan/$(TOP).odb,flow/$(TOP)/place.tcl flow/$(TOP)/scan_stitch.tcl flow/spares.tcl flow/$(TOP)/report.tcl))
$(eval $(call top_stage,cts,$(TOP_BUILD)/place/$(TOP).odb,flow/$(TOP)/cts.tcl))
$(eval $(call top_stage,route,$(TOP_BUILD)/cts/$(TOP).odb,flow/route.tcl))
$(eval $(call top_stage,timing,$(TOP_BUILD)/route/$(TOP).odb,flow/$(TOP)/timing.tcl))

# Picture for a run record (make image-top TOP_IMAGE=runs/NAME.png)
TOP_IMAGE ?= runs/$(TOP)_place.png

image-top: $(TOP_BUILD)/place/$(TOP).def
	IMAGE_DEF=$< IMAGE_SLICE_LEF=$(SLICE_BUILD)/views/$(SLICE).lef IMAGE_FILE=$(TOP_IMAGE) IMAGE_RESOLUTION=0.2 \
	  $(IMAGE_RUN) flow/$(TOP)/image.tcl > $(TOP_BUILD)/place/image.log 2>&1 \
	  || { tail -n 30 $(TOP_BUILD)/place/image.log; exit 1; }

# Picture of the routed top (make image-route-top TOP_ROUTE_IMAGE=runs/NAME.png).
# The README's small picture is made at 0.8 um a pixel.
TOP_ROUTE_IMAGE            ?= runs/$(TOP)_route.png
TOP_ROUTE_IMAGE_RESOLUTION ?= 0.2

image-route-top: $(TOP_BUILD)/route/$(TOP).def
	IMAGE_DEF=$< IMAGE_SLICE_LEF=$(SLICE_BUILD)/views/$(SLICE).lef IMAGE_FILE=$(TOP_ROUTE_IMAGE) \
	IMAGE_RESOLUTION=$(TOP_ROUTE_IMAGE_RESOLUTION) \
	  $(IMAGE_RUN) flow/$(TOP)/image.tcl > $(TOP_BUILD)/route/image.log 2>&1 \
	  || { tail -n 30 $(TOP_BUILD)/route/image.log; exit 1; }

# Close-up of the supply grid at slice 0's middle line, where the drop check
# draws the slice's current (make image-grid-top GRID_IMAGE=runs/NAME.png).
GRID_IMAGE      ?= runs/$(TOP)_grid.png
GRID_IMAGE_AREA ?= 66 340 86 356

image-grid-top: $(TOP_BUILD)/route/$(TOP).def
	IMAGE_DEF=$< IMAGE_SLICE_LEF=$(SLICE_BUILD)/views/$(SLICE).lef IMAGE_FILE=$(GRID_IMAGE) \
	IMAGE_AREA="$(GRID_IMAGE_AREA)" IMAGE_RESOLUTION=0.02 \
	  $(IMAGE_RUN) flow/$(TOP)/grid_image.tcl > $(TOP_BUILD)/route/grid_image.log 2>&1 \
	  || { tail -n 30 $(TOP_BUILD)/route/grid_image.log; exit 1; }

# Pictures of both levels with the spare groups boxed, from picture-only
# copies of the routed DEFs (make image-spares SPARE_IMAGE_PREFIX=runs/NAME)
SPARE_IMAGE_PREFIX ?= runs/spares
SPARE_MARKS        := build/spare_marks

.PHONY: image-spares

image-spares:
	mkdir -p $(SPARE_MARKS)
	$(PYTHON) scripts/spare_marks.py $(SLICE_DEF) --out $(SPARE_MARKS)/$(SLICE).def
	$(PYTHON) scripts/spare_marks.py $(TOP_DEF) --out $(SPARE_MARKS)/$(TOP).def
	IMAGE_DEF=$(SPARE_MARKS)/$(SLICE).def IMAGE_FILE=$(SPARE_IMAGE_PREFIX)_slice.png IMAGE_RESOLUTION=0.15 \
	IMAGE_BLOCK_LEFS="$(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_32x46.lef" \
	  $(IMAGE_RUN) flow/spare_image.tcl > $(SPARE_MARKS)/$(SLICE).log 2>&1 || { tail -n 30 $(SPARE_MARKS)/$(SLICE).log; exit 1; }
	IMAGE_DEF=$(SPARE_MARKS)/$(TOP).def IMAGE_FILE=$(SPARE_IMAGE_PREFIX)_top.png IMAGE_RESOLUTION=0.6 \
	IMAGE_BLOCK_LEFS=$(SLICE_BUILD)/views/$(SLICE).lef \
	  $(IMAGE_RUN) flow/spare_image.tcl > $(SPARE_MARKS)/$(TOP).log 2>&1 || { tail -n 30 $(SPARE_MARKS)/$(TOP).log; exit 1; }

# ---------------------------------------------------------------------------
# Top GDS
# ---------------------------------------------------------------------------

TOP_DEF := $(TOP_BUILD)/final/$(TOP).def
TOP_GDS := $(TOP_BUILD)/final/$(TOP).gds

gds-top: $(TOP_GDS)

# The setup repair on extracted wires writes the final database and DEF.
$(TOP_BUILD)/final/$(TOP).odb $(TOP_DEF): | $(TOP_BUILD)/timing/$(TOP).def
	@test -f $@ || { echo "$@ is missing: the routing stages left router violations"; exit 1; }

$(TOP_BUILD)/final/inputs.sha256: FORCE | $(TOP_DEF) $(SLICE_VIEW_GDS) $(SLICE_VIEWS)
	@$(STAMP) $@ flow/gds.py $(TOP_DEF) $(SLICE_VIEW_GDS) $(SLICE_VIEWS)

$(TOP_GDS): $(TOP_BUILD)/final/inputs.sha256
	FLOW_DESIGN=$(TOP) GDS_DEF=$(TOP_DEF) GDS_OUT=$@ GDS_BLOCK_LEFS=$(SLICE_BUILD)/views/$(SLICE).lef \
	GDS_BLOCK_LAYOUTS=$(SLICE_VIEW_GDS) $(STREAM_RUN) flow/gds.py \
	  > $(TOP_BUILD)/final/gds.log 2>&1 || { tail -n 30 $(TOP_BUILD)/final/gds.log; exit 1; }

# Supply sources of the top's drop check, at its bump pads over its M9
# straps (make bump-sources writes the committed file again)
bump-sources: $(TOP_BUILD)/grid/$(TOP).def
	$(PYTHON) scripts/bump_sources.py $< --out signoff/$(TOP).sources.toml

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

SIGNOFF_OUT := build/signoff

# Function checks of each level. SIGNOFF_JOBS caps the cores of each run,
# and left empty it takes the sign-off command's default.
FUNCTION_CHECKS := lock,design,bench,mutants,coverage
SIGNOFF_JOBS    ?=

# A release run renews the recorded figures in runs/signoff.csv with
# SIGNOFF_RECORD=--record; the whole runs of each level pass it on.
SIGNOFF_RECORD  ?=

bench-slice:
	$(SIGNOFF) run signoff/$(SLICE).toml $(if $(SIGNOFF_JOBS),-j $(SIGNOFF_JOBS)) --only $(FUNCTION_CHECKS) \
	  --out $(SIGNOFF_OUT)/$(SLICE).bench

bench-top:
	$(SIGNOFF) run signoff/$(TOP).toml $(if $(SIGNOFF_JOBS),-j $(SIGNOFF_JOBS)) --only $(FUNCTION_CHECKS) \
	  --out $(SIGNOFF_OUT)/$(TOP).bench

# Top bench runs beyond the sign-off run list, which is full: further cases
# of the faults mended in release 1.3. A run passes only when the simulator
# exits with 0 and the bench's last line is BENCH PASS.
BENCH_EXTRA_OUT   ?= build/bench_extra
BENCH_EXTRA_FILES := tb/models/fakeram_256x128.sv tb/models/fakeram_32x46.sv tb/wdu_model_pkg.sv tb/wdu_top_tb.sv

# $(call bench_extra_run,name,plusargs)
define bench_extra_run
	mkdir -p $(BENCH_EXTRA_OUT)
	$(call SIM_RUN,wdu_top_tb,tb/wdu_top.f,$(BENCH_EXTRA_FILES) $(2) +period_ns=1) > $(BENCH_EXTRA_OUT)/$(1).log 2>&1; status=$$?; \
	last=$$(tail -n 1 $(BENCH_EXTRA_OUT)/$(1).log); echo "$(1): $$last"; \
	[ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]
endef

.PHONY: bench-extra

bench-extra:
	$(call bench_extra_run,skip_watchdog,+test=camstop +variant=ahead +first_eye=0 +blank=3000 +watchdog=30500)
	$(call bench_extra_run,linkhold,+test=linkhold)
	$(call bench_extra_run,eyelead,+test=eyelead)

# Listed misses: top bench runs that fail on this release, outside the
# sign-off run list and make ci. The README gives each one's reason, and the
# target fails while any of them does.
.PHONY: bench-misses

bench-misses:
	$(call bench_extra_run,bothskip_first,+test=camstop +variant=bothskip +skipped=1)

equiv-slice: $(SLICE_BUILD)/place/$(SLICE).def
	$(EQUIV_RUN) $(SLICE)

early-slice: $(SLICE_BUILD)/place/$(SLICE).def
	$(SIGNOFF) run signoff/$(SLICE).toml --early $< --out $(SIGNOFF_OUT)/$(SLICE).early

early-top: $(TOP_BUILD)/synth/$(TOP).v
	$(SIGNOFF) run signoff/$(TOP).toml --early $< --out $(SIGNOFF_OUT)/$(TOP).early

FLOORPLAN_CHECK_ARGS ?= --settings flow/$(SLICE)/config.mk

floorplan-check: $(SLICE_BUILD)/place/$(SLICE).def
	$(PYTHON) scripts/check_floorplan.py $< $(FLOORPLAN_CHECK_ARGS)

# Floorplan of the top, on the placed DEF unless TOP_FLOORPLAN_DEF names
# another, such as the routed one. The DEF is read as it stands, so that the
# check never starts a layout stage, and a missing one fails it.
TOP_FLOORPLAN_DEF        ?= $(TOP_BUILD)/place/$(TOP).def
TOP_FLOORPLAN_CHECK_ARGS ?= --settings flow/$(TOP)/config.mk

.PHONY: floorplan-check-top

floorplan-check-top:
	$(PYTHON) scripts/check_top_floorplan.py $(TOP_FLOORPLAN_DEF) $(TOP_FLOORPLAN_CHECK_ARGS)

# Scan shift through the slice's chains, on the placed netlist unless
# SCAN_NETLIST names another, such as the routed one.
SCAN_NETLIST ?= $(SLICE_BUILD)/place/$(SLICE).v

.PHONY: scan-slice

scan-slice: $(SLICE_BUILD)/place/$(SLICE).def
	$(PYTHON) scripts/scan_shift.py $(SCAN_NETLIST) --out $(SLICE_BUILD)/scan_shift

# Scan chains of the top, traced through the slice netlist. The netlists are
# read as they stand, so that the check never starts a layout stage, and a
# missing one fails it.
CHAINS_TOP_NETLIST   ?= $(TOP_BUILD)/place/$(TOP).v
CHAINS_SLICE_NETLIST ?= $(SLICE_BUILD)/place/$(SLICE).v
CHAINS_BUILD         ?= build/chains

.PHONY: chains-top

chains-top:
	mkdir -p $(CHAINS_BUILD)
	set -o pipefail; $(PYTHON) scripts/check_chains.py $(CHAINS_TOP_NETLIST) $(CHAINS_SLICE_NETLIST) \
	  | tee $(CHAINS_BUILD)/chains.log

# Scan shift through the top's chains, with the slice netlist for its eight
# instances, read as they stand as above.
SCAN_TOP_NETLIST       ?= $(TOP_BUILD)/place/$(TOP).v
SCAN_TOP_SLICE_NETLIST ?= $(SLICE_BUILD)/place/$(SLICE).v

.PHONY: scan-top

scan-top:
	$(PYTHON) scripts/scan_shift.py $(SCAN_TOP_NETLIST) $(SCAN_TOP_SLICE_NETLIST) --out build/scan_top/shift --timeout 1200

# ---------------------------------------------------------------------------
# Four-state reset runs
# ---------------------------------------------------------------------------

.PHONY: fourstate fourstate-top fourstate-slice fourstate-slice-netlist

# The lists and the netlist can be replaced, such as by a copy with one
# reset removed, and the logs then go to another folder.
FOURSTATE_BUILD      ?= build/fourstate
FOURSTATE_TOP_LIST   ?= tb/wdu_top.f
FOURSTATE_SLICE_LIST ?= tb/wdu_slice.f
FOURSTATE_NETLIST    ?= $(SLICE_BUILD)/synth/$(SLICE).v

KIT_CELLS      := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_LOGIC      := $(foreach group,AO INVBUF OA SIMPLE,$(KIT_CELLS)/asap7sc7p5t_$(group)_RVT_TT_201020.v)
KIT_SEQUENTIAL := $(KIT_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v
CELL_MODELS    := $(foreach vt,R L SL,$(FOURSTATE_BUILD)/cells/asap7_$(vt).v)

fourstate: fourstate-top fourstate-slice fourstate-slice-netlist

# $(call fourstate_run,log,bench,lists,files)
# A run passes only when the simulator exits with 0 and the bench has
# written its PASS line.
define fourstate_run
	mkdir -p $(FOURSTATE_BUILD)
	$(call SIM_RUN,$(2),$(3),$(4)) > $(FOURSTATE_BUILD)/$(1).log 2>&1; status=$$?; \
	grep FOURSTATE $(FOURSTATE_BUILD)/$(1).log || tail -n 30 $(FOURSTATE_BUILD)/$(1).log; \
	[ $$status -eq 0 ] && grep -q '^FOURSTATE PASS' $(FOURSTATE_BUILD)/$(1).log
endef

fourstate-top:
	$(call fourstate_run,top_rtl,wdu_top_reset_x_tb,$(FOURSTATE_TOP_LIST) tb/wdu_reset_x.f,tb/wdu_top_reset_x_tb.sv)

fourstate-slice:
	$(call fourstate_run,slice_rtl,wdu_slice_reset_x_tb,$(FOURSTATE_SLICE_LIST) tb/wdu_reset_x.f,tb/wdu_slice_reset_x_tb.sv)

fourstate-slice-netlist: $(CELL_MODELS) $(FOURSTATE_NETLIST)
	$(call fourstate_run,slice_netlist,wdu_slice_reset_x_tb,tb/wdu_slice_netlist.f tb/wdu_reset_x.f,$(CELL_MODELS) $(FOURSTATE_NETLIST) tb/wdu_slice_reset_x_tb.sv)

# The kit models its RVT cells alone. The LVT and SLVT cells have the same
# functions, so their models are renamed copies, and the kit's clock gate
# is left out for the benches' model.
$(CELL_MODELS) &: $(KIT_LOGIC) $(KIT_SEQUENTIAL)
	mkdir -p $(FOURSTATE_BUILD)/cells
	cat $(KIT_LOGIC) $(KIT_SEQUENTIAL) | sed '/^module ICGx1_ASAP7_75t_R /,/^endmodule/d' \
	  > $(FOURSTATE_BUILD)/cells/asap7_R.v
	for vt in L SL; do \
	  cat $(KIT_LOGIC) | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" > $(FOURSTATE_BUILD)/cells/asap7_$$vt.v; \
	done

# ---------------------------------------------------------------------------
# Flat timing
# ---------------------------------------------------------------------------

# The top and its eight slices from the sign-off command's whole runs, with
# the slice parasitics read for each instance. Each corner is timed in a
# session of its own. An empty FLAT_TOP_PARASITICS times a top that is not
# routed yet without wires, and the run then fails on its unannotated nets.
FLAT_SLICE_RUN        ?= $(SIGNOFF_OUT)/$(SLICE)
FLAT_TOP_RUN          ?= $(SIGNOFF_OUT)/$(TOP)
FLAT_TOP_NETLIST      ?= $(FLAT_TOP_RUN)/layout/final.v
FLAT_TOP_PARASITICS   ?= $(FLAT_TOP_RUN)/parasitics
FLAT_SLICE_NETLIST    ?= $(FLAT_SLICE_RUN)/layout/final.v
FLAT_SLICE_PARASITICS ?= $(FLAT_SLICE_RUN)/parasitics
FLAT_DESIGN           ?= $(TOP)
FLAT_SDC              ?= $(TOP_SDC)
FLAT_SLICES           ?= $(foreach index,0 1 2 3 4 5 6 7,u_slice$(index))
FLAT_OUT              ?= build/flat_timing

FLAT_ENV = FLAT_DESIGN=$(FLAT_DESIGN) FLAT_SDC=$(FLAT_SDC) FLAT_SLICES="$(FLAT_SLICES)" FLAT_OUT=$(FLAT_OUT) \
           FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_PARASITICS=$(FLAT_TOP_PARASITICS) \
           FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) FLAT_SLICE_PARASITICS=$(FLAT_SLICE_PARASITICS)

flat-timing: private THREADS := $(TOP_THREADS)
flat-timing:
	rm -rf $(FLAT_OUT)/SS $(FLAT_OUT)/FF $(FLAT_OUT)/summary.rpt
	mkdir -p $(FLAT_OUT)
	status=0; \
	for corner in SS FF; do \
	  FLAT_CORNER=$$corner $(FLAT_ENV) $(PNR_RUN) scripts/flat_timing.tcl > $(FLAT_OUT)/$$corner.log 2>&1 \
	    || { tail -n 5 $(FLAT_OUT)/$$corner.log; status=1; }; \
	done; \
	$(PYTHON) scripts/flat_summary.py $(FLAT_OUT) --slices "$(FLAT_SLICES)" && exit $$status

# The function checks of both levels run first, side by side, then the
# slice layout and its checks, then the top's constraints. A failure ends
# the run once the checks already started have finished.
ci:
	$(MAKE) -j 2 --output-sync=target bench-slice bench-top
	$(MAKE) bench-extra
	$(MAKE) place-slice
	$(MAKE) equiv-slice
	$(MAKE) early-slice
	$(MAKE) early-top
	$(MAKE) floorplan-check

# ---------------------------------------------------------------------------
# Release run
# ---------------------------------------------------------------------------

# Both levels to GDS, before and after the ECOs, the sign-off command on each,
# then the project's own checks. The slices' runs come first, two at a time,
# since the tops' runs look for a passing run of the slice layout that they
# hold. The tops' runs go one at a time: each holds about 13.5 GB at its
# peak and more with its children, and two side by side ran out of the
# machine's 47 GB twice (runs 025 and 027). Every step runs even after a
# miss, so that one run lists them all, and the target fails if any step did.
# SIGNOFF_TOP_JOBS, where given, sets the jobs of a top's run, which has the
# machine to itself (make signoff SIGNOFF_JOBS=7 SIGNOFF_TOP_JOBS=14).
SIGNOFF_SLICES := signoff-slice signoff-slice-eco
SIGNOFF_TOPS   := signoff-top signoff-top-eco
SIGNOFF_STEPS  := flat-timing flat-timing-eco floorplan-check floorplan-check-top chains-top scan-slice \
                  scan-top fourstate equiv-slice-eco eco-count scan-slice-eco scan-top-eco fourstate-eco

.PHONY: signoff signoff-slice signoff-top

signoff-slice: route-slice gds-slice views-slice
	$(SIGNOFF) run signoff/$(SLICE).toml $(if $(SIGNOFF_JOBS),-j $(SIGNOFF_JOBS)) $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/$(SLICE)

signoff-top: route-top gds-top
	$(SIGNOFF) run signoff/$(TOP).toml $(if $(SIGNOFF_JOBS),-j $(SIGNOFF_JOBS)) $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/$(TOP)

signoff:
	status=0; \
	$(MAKE) -j 2 -k --output-sync=target $(SIGNOFF_SLICES) || { echo "==== $(SIGNOFF_SLICES) missed"; status=1; }; \
	for top in $(SIGNOFF_TOPS); do \
	  $(MAKE) $$top $(if $(SIGNOFF_TOP_JOBS),SIGNOFF_JOBS=$(SIGNOFF_TOP_JOBS)) || { echo "==== $$top missed"; status=1; }; \
	done; \
	for step in $(SIGNOFF_STEPS); do \
	  $(MAKE) $$step || { echo "==== $$step missed"; status=1; }; \
	done; \
	exit $$status

clean:
	rm -rf $(SLICE_BUILD) $(TOP_BUILD) $(SIGNOFF_OUT) build/handoff

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------

include handoff.mk

# ---------------------------------------------------------------------------
# Address parity ECO
# ---------------------------------------------------------------------------

include eco/eco.mk
include eco/layout.mk
