# ===========================================================================
# layout.mk
# Address parity ECO on the routed slice
# ===========================================================================

.PHONY: synth-slice-eco eco-slice gds-slice-eco eco-count scan-slice-eco signoff-slice-eco equiv-slice-eco

ECO_SLICE_BUILD := build/$(SLICE)_eco
ECO_SLICE_RTL   := $(shell $(PYTHON) scripts/design_files.py designs/$(SLICE)_eco.json)
ECO_START       := $(SLICE_BUILD)/final/$(SLICE)
ECO_THREADS     := 4

# ---------------------------------------------------------------------------
# Synthesis of the patched RTL
# ---------------------------------------------------------------------------

synth-slice-eco: $(ECO_SLICE_BUILD)/synth/$(SLICE).v

# The patched sources are written by eco-src (eco/eco.mk) before they are
# hashed.
$(ECO_SLICE_BUILD)/synth/inputs.sha256: | eco-src

$(eval $(call synthesis,$(SLICE),$(ECO_SLICE_BUILD),$(ECO_SLICE_RTL),$(SLICE_SDC)))

# ---------------------------------------------------------------------------
# ECO layout
# ---------------------------------------------------------------------------

# The start is the signed-off layout as it stands, so that no target here
# rebuilds it, and a missing one fails the stage.
eco-slice: $(ECO_SLICE_BUILD)/final/$(SLICE).def

# The start database is written by the slice's routing stage.
$(ECO_SLICE_BUILD)/eco/nets.sha256: FORCE | $(SLICE_BUILD)/route/$(SLICE).odb
	@mkdir -p $(@D)
	@$(STAMP) $@ flow/$(SLICE)/eco_nets.py $(ECO_START).def

$(ECO_SLICE_BUILD)/eco/nets.tcl: $(ECO_SLICE_BUILD)/eco/nets.sha256
	$(PYTHON) flow/$(SLICE)/eco_nets.py $(ECO_START).def --out $@

$(ECO_SLICE_BUILD)/eco/inputs.sha256: private THREADS := $(ECO_THREADS)
$(ECO_SLICE_BUILD)/eco/inputs.sha256: FORCE | $(SLICE_BUILD)/route/$(SLICE).odb
	@$(STAMP) $@ flow/$(SLICE)/eco.tcl flow/$(SLICE)/eco_nets.py $(SLICE_FLOW_COMMON) $(ECO_START).odb \
	  -- "$(PNR_VERSION)" THREADS=$(THREADS)

$(ECO_SLICE_BUILD)/final/$(SLICE).odb $(ECO_SLICE_BUILD)/final/$(SLICE).def $(ECO_SLICE_BUILD)/final/$(SLICE).v: private THREADS := $(ECO_THREADS)
$(ECO_SLICE_BUILD)/final/$(SLICE).odb $(ECO_SLICE_BUILD)/final/$(SLICE).def $(ECO_SLICE_BUILD)/final/$(SLICE).v &: \
    $(ECO_SLICE_BUILD)/eco/inputs.sha256 $(ECO_SLICE_BUILD)/eco/nets.tcl
	ECO_START=$(ECO_START).odb FLOW_DESIGN=$(SLICE) FLOW_BUILD=$(ECO_SLICE_BUILD) FLOW_SDC=$(SLICE_SDC) \
	FLOW_THREADS=$(THREADS) $(PNR_RUN) flow/$(SLICE)/eco.tcl > $(ECO_SLICE_BUILD)/eco/eco.log 2>&1 \
	  || { tail -n 30 $(ECO_SLICE_BUILD)/eco/eco.log; exit 1; }

# ---------------------------------------------------------------------------
# ECO GDS
# ---------------------------------------------------------------------------

ECO_SLICE_DEF := $(ECO_SLICE_BUILD)/final/$(SLICE).def
ECO_SLICE_GDS := $(ECO_SLICE_BUILD)/final/$(SLICE).gds

gds-slice-eco: $(ECO_SLICE_GDS)

$(ECO_SLICE_BUILD)/final/gds.sha256: FORCE | $(ECO_SLICE_DEF)
	@$(STAMP) $@ flow/gds.py $(ECO_SLICE_DEF)

$(ECO_SLICE_GDS): $(ECO_SLICE_BUILD)/final/gds.sha256
	FLOW_DESIGN=$(SLICE) GDS_DEF=$(ECO_SLICE_DEF) GDS_OUT=$@ $(STREAM_RUN) flow/gds.py \
	  > $(ECO_SLICE_BUILD)/final/gds.log 2>&1 || { tail -n 30 $(ECO_SLICE_BUILD)/final/gds.log; exit 1; }

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

# Section 17.7 allows 3% of the slice's instances to change.
ECO_LIMIT ?= 3

eco-count: $(ECO_SLICE_DEF)
	$(PYTHON) scripts/eco_count.py $(ECO_START).def $(ECO_SLICE_DEF) --limit $(ECO_LIMIT)

scan-slice-eco: $(ECO_SLICE_BUILD)/final/$(SLICE).v
	$(PYTHON) scripts/scan_shift.py $< --out $(ECO_SLICE_BUILD)/scan_shift

signoff-slice-eco: $(ECO_SLICE_BUILD)/synth/$(SLICE).v $(ECO_SLICE_GDS)
	$(SIGNOFF) run signoff/$(SLICE)_eco.toml $(if $(SIGNOFF_JOBS),-j $(SIGNOFF_JOBS)) $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/$(SLICE)_eco

# The ECO netlist against the patched RTL
equiv-slice-eco: $(ECO_SLICE_BUILD)/final/$(SLICE).v | eco-src
	DESIGN=designs/$(SLICE)_eco.json NETLIST=$(realpath $<) PLACED_DEF=$(realpath $(ECO_SLICE_DEF)) \
	STAGES=$(realpath $(ECO_SLICE_BUILD))/synth/stages EQUIV_WORK=$(realpath $(ECO_SLICE_BUILD))/eqcheck \
	  $(EQUIV_RUN) $(SLICE)

# ---------------------------------------------------------------------------
# Views of the ECO slice
# ---------------------------------------------------------------------------

.PHONY: views-slice-eco gds-top-eco signoff-top-eco flat-timing-eco scan-top-eco fourstate-eco

ECO_SLICE_VIEWS := $(ECO_SLICE_BUILD)/views/$(SLICE).lef \
                   $(foreach corner,slow typical fast,$(ECO_SLICE_BUILD)/views/$(SLICE)_$(corner).lib)
ECO_SLICE_VIEW_GDS := $(ECO_SLICE_BUILD)/views/$(SLICE).gds

views-slice-eco: $(ECO_SLICE_VIEWS) $(ECO_SLICE_VIEW_GDS)

$(ECO_SLICE_BUILD)/views/inputs.sha256: private THREADS := $(TOP_THREADS)
$(ECO_SLICE_BUILD)/views/inputs.sha256: FORCE | $(ECO_SLICE_BUILD)/final/$(SLICE).odb
	@$(STAMP) $@ flow/$(SLICE)/abstract.tcl $(SLICE_FLOW_COMMON) $(ECO_SLICE_BUILD)/final/$(SLICE).odb \
	  -- "$(PNR_VERSION)" THREADS=$(THREADS)

# Each corner's view is written in a session of its own, as for the slice.
$(ECO_SLICE_VIEWS): private THREADS := $(TOP_THREADS)
$(ECO_SLICE_VIEWS) &: $(ECO_SLICE_BUILD)/views/inputs.sha256
	for corner in slow typical fast; do \
	  VIEW_CORNER=$$corner FLOW_DESIGN=$(SLICE) FLOW_BUILD=$(ECO_SLICE_BUILD) FLOW_SDC=$(SLICE_SDC) \
	  FLOW_THREADS=$(THREADS) $(PNR_RUN) flow/$(SLICE)/abstract.tcl \
	    > $(ECO_SLICE_BUILD)/views/$$corner.log 2>&1 || { tail -n 30 $(ECO_SLICE_BUILD)/views/$$corner.log; exit 1; }; \
	done

$(ECO_SLICE_VIEW_GDS): $(ECO_SLICE_GDS)
	mkdir -p $(@D)
	cp $< $@

# ---------------------------------------------------------------------------
# Top with the ECO slices
# ---------------------------------------------------------------------------

# The ECO keeps the slice's outline and pins, so the top's routed layout is
# taken as it stands and merged with the ECO slice layout.
ECO_TOP_BUILD := build/$(TOP)_eco
ECO_TOP_GDS   := $(ECO_TOP_BUILD)/final/$(TOP).gds

gds-top-eco: $(ECO_TOP_GDS)

$(ECO_TOP_BUILD)/final/inputs.sha256: FORCE | $(TOP_DEF) $(ECO_SLICE_VIEW_GDS) $(ECO_SLICE_VIEWS)
	@mkdir -p $(@D)
	@$(STAMP) $@ flow/gds.py $(TOP_DEF) $(ECO_SLICE_VIEW_GDS) $(ECO_SLICE_VIEWS)

$(ECO_TOP_GDS): $(ECO_TOP_BUILD)/final/inputs.sha256
	FLOW_DESIGN=$(TOP) GDS_DEF=$(TOP_DEF) GDS_OUT=$@ GDS_BLOCK_LEFS=$(ECO_SLICE_BUILD)/views/$(SLICE).lef \
	GDS_BLOCK_LAYOUTS=$(ECO_SLICE_VIEW_GDS) $(STREAM_RUN) flow/gds.py \
	  > $(ECO_TOP_BUILD)/final/gds.log 2>&1 || { tail -n 30 $(ECO_TOP_BUILD)/final/gds.log; exit 1; }

signoff-top-eco: route-top $(ECO_TOP_GDS) $(ECO_SLICE_VIEWS) | eco-src
	$(SIGNOFF) run signoff/$(TOP)_eco.toml $(if $(SIGNOFF_JOBS),-j $(SIGNOFF_JOBS)) $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/$(TOP)_eco

# ---------------------------------------------------------------------------
# Checks across both levels after the ECO
# ---------------------------------------------------------------------------

flat-timing-eco:
	$(MAKE) flat-timing FLAT_SLICE_RUN=$(SIGNOFF_OUT)/$(SLICE)_eco FLAT_TOP_RUN=$(SIGNOFF_OUT)/$(TOP)_eco \
	  FLAT_OUT=build/flat_timing_eco

scan-top-eco:
	$(MAKE) scan-top SCAN_TOP_SLICE_NETLIST=$(ECO_SLICE_BUILD)/final/$(SLICE).v

# The four-state runs read file lists that name rtl/ and tb/, so the ECO's
# runs take copies that name the patched sources.
ECO_LISTS := $(foreach list,wdu_top wdu_slice,$(ECO_BUILD)/lists/$(list).f)

$(ECO_LISTS): $(ECO_BUILD)/lists/%.f: tb/%.f | eco-src
	mkdir -p $(@D)
	sed -E 's#^(rtl|tb)/#$(ECO_SRC)/\1/#' $< > $@

fourstate-eco: $(ECO_LISTS)
	$(MAKE) fourstate FOURSTATE_BUILD=build/fourstate_eco FOURSTATE_TOP_LIST=$(ECO_BUILD)/lists/wdu_top.f \
	  FOURSTATE_SLICE_LIST=$(ECO_BUILD)/lists/wdu_slice.f FOURSTATE_NETLIST=$(ECO_SLICE_BUILD)/final/$(SLICE).v
