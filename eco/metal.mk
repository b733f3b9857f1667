# ===========================================================================
# metal.mk
# Frame height lock and revision as a metal-only ECO
# ===========================================================================

# ---------------------------------------------------------------------------
# Patched sources
# ---------------------------------------------------------------------------

.PHONY: metal-src

METAL_BUILD   := build/metal
METAL_SRC     := $(METAL_BUILD)/src
METAL_PATCHES := $(sort $(wildcard eco/metal/*.patch))

metal-src: $(METAL_SRC)/patches.txt

# The metal change goes on top of the parity ECO's sources, under the same
# rules: no fuzz, no reject, and no half-patched copy left behind.
$(METAL_BUILD)/inputs.sha256: FORCE | eco-src
	@$(STAMP) $@ $(ECO_SRC)/patches.txt $(ECO_INPUTS) $(ECO_PATCHES) $(METAL_PATCHES)

$(METAL_SRC)/patches.txt: $(METAL_BUILD)/inputs.sha256
	rm -rf $(METAL_SRC) $(METAL_SRC).new
	mkdir -p $(METAL_SRC).new
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(METAL_SRC).new/
	for file in $(METAL_PATCHES); do \
	  patch -d $(METAL_SRC).new -p1 --fuzz=0 --forward --batch --no-backup-if-mismatch --reject-file=- < $$file \
	    || { echo "$$file does not apply"; exit 1; }; \
	done
	cat $(ECO_SRC)/patches.txt > $(METAL_SRC).new/patches.txt
	printf '%s\n' $(METAL_PATCHES) >> $(METAL_SRC).new/patches.txt
	mv $(METAL_SRC).new $(METAL_SRC)

# ---------------------------------------------------------------------------
# Synthesis of the patched RTL
# ---------------------------------------------------------------------------

.PHONY: synth-top-metal metal-top gds-top-metal signoff-top-metal flat-timing-metal scan-top-metal \
        fourstate-metal floorplan-check-top-metal

METAL_TOP_BUILD := build/$(TOP)_metal
METAL_RTL       := $(shell $(PYTHON) scripts/design_files.py design_metal.json)

# Only the equivalence check reads this netlist; the layout is the routed
# top with its spares rewired.
synth-top-metal: $(METAL_TOP_BUILD)/synth/$(TOP).v

$(METAL_TOP_BUILD)/synth/inputs.sha256: | metal-src

$(eval $(call synthesis,$(TOP),$(METAL_TOP_BUILD),$(METAL_RTL),$(TOP_SDC)))

# ---------------------------------------------------------------------------
# ECO on the routed top
# ---------------------------------------------------------------------------

METAL_START := $(TOP_BUILD)/final/$(TOP)
METAL_DEF   := $(METAL_TOP_BUILD)/final/$(TOP).def
METAL_GDS   := $(METAL_TOP_BUILD)/final/$(TOP).gds

metal-top: $(METAL_DEF)

$(METAL_TOP_BUILD)/eco/plan.sha256: FORCE | $(TOP_DEF)
	@mkdir -p $(@D)
	@$(STAMP) $@ flow/$(TOP)/metal_plan.py flow/$(SLICE)/eco_nets.py $(TOP_DEF)

$(METAL_TOP_BUILD)/eco/plan.tcl: $(METAL_TOP_BUILD)/eco/plan.sha256
	$(PYTHON) flow/$(TOP)/metal_plan.py $(TOP_DEF) --out $@

$(METAL_TOP_BUILD)/eco/inputs.sha256: private THREADS := $(TOP_THREADS)
$(METAL_TOP_BUILD)/eco/inputs.sha256: FORCE | $(TOP_DEF) $(ECO_SLICE_VIEWS)
	@$(STAMP) $@ flow/$(TOP)/metal.tcl $(TOP_FLOW_COMMON) $(ECO_SLICE_VIEWS) $(METAL_START).odb \
	  -- "$(PNR_VERSION)" THREADS=$(THREADS)

$(METAL_TOP_BUILD)/final/$(TOP).odb $(METAL_DEF) $(METAL_TOP_BUILD)/final/$(TOP).v: private THREADS := $(TOP_THREADS)
$(METAL_TOP_BUILD)/final/$(TOP).odb $(METAL_DEF) $(METAL_TOP_BUILD)/final/$(TOP).v &: \
    $(METAL_TOP_BUILD)/eco/inputs.sha256 $(METAL_TOP_BUILD)/eco/plan.tcl
	METAL_START=$(METAL_START).odb METAL_PLAN=$(METAL_TOP_BUILD)/eco/plan.tcl \
	METAL_BLOCK_VIEWS=$(ECO_SLICE_BUILD)/views FLOW_DESIGN=$(TOP) FLOW_BUILD=$(METAL_TOP_BUILD) \
	FLOW_SDC=$(TOP_SDC) FLOW_THREADS=$(THREADS) $(PNR_RUN) flow/$(TOP)/metal.tcl \
	  > $(METAL_TOP_BUILD)/eco/metal.log 2>&1 || { tail -n 30 $(METAL_TOP_BUILD)/eco/metal.log; exit 1; }

# ---------------------------------------------------------------------------
# GDS and sign-off
# ---------------------------------------------------------------------------

gds-top-metal: $(METAL_GDS)

$(METAL_TOP_BUILD)/final/inputs.sha256: FORCE | $(METAL_DEF) $(ECO_SLICE_VIEW_GDS) $(ECO_SLICE_VIEWS)
	@$(STAMP) $@ flow/gds.py $(METAL_DEF) $(ECO_SLICE_VIEW_GDS) $(ECO_SLICE_VIEWS)

$(METAL_GDS): $(METAL_TOP_BUILD)/final/inputs.sha256
	FLOW_DESIGN=$(TOP) GDS_DEF=$(METAL_DEF) GDS_OUT=$@ GDS_BLOCK_LEFS=$(ECO_SLICE_BUILD)/views/$(SLICE).lef \
	GDS_BLOCK_LAYOUTS=$(ECO_SLICE_VIEW_GDS) $(STREAM_RUN) flow/gds.py \
	  > $(METAL_TOP_BUILD)/final/gds.log 2>&1 || { tail -n 30 $(METAL_TOP_BUILD)/final/gds.log; exit 1; }

signoff-top-metal: $(METAL_GDS) $(ECO_SLICE_VIEWS) $(METAL_TOP_BUILD)/synth/$(TOP).v | metal-src
	$(SIGNOFF) run signoff/$(TOP)_metal.toml $(if $(SIGNOFF_JOBS),-j $(SIGNOFF_JOBS)) $(SIGNOFF_RECORD) \
	  --out $(SIGNOFF_OUT)/$(TOP)_metal

# ---------------------------------------------------------------------------
# Checks across both levels after the metal ECO
# ---------------------------------------------------------------------------

flat-timing-metal:
	$(MAKE) flat-timing FLAT_SLICE_RUN=$(SIGNOFF_OUT)/$(SLICE)_eco FLAT_TOP_RUN=$(SIGNOFF_OUT)/$(TOP)_metal \
	  FLAT_OUT=build/flat_timing_metal

scan-top-metal:
	$(MAKE) scan-top SCAN_TOP_NETLIST=$(METAL_TOP_BUILD)/final/$(TOP).v \
	  SCAN_TOP_SLICE_NETLIST=$(ECO_SLICE_BUILD)/final/$(SLICE).v

floorplan-check-top-metal:
	$(MAKE) floorplan-check-top TOP_FLOORPLAN_DEF=$(METAL_DEF) \
	  TOP_FLOORPLAN_CHECK_ARGS="--settings flow/$(TOP)/config.mk --used-spares-ok --cells-from $(TOP_BUILD)/place/$(TOP).def"

METAL_LISTS := $(foreach list,wdu_top wdu_slice,$(METAL_BUILD)/lists/$(list).f)

$(METAL_LISTS): $(METAL_BUILD)/lists/%.f: tb/%.f | metal-src
	mkdir -p $(@D)
	sed -E 's#^(rtl|tb)/#$(METAL_SRC)/\1/#' $< > $@

fourstate-metal: $(METAL_LISTS)
	$(MAKE) fourstate FOURSTATE_BUILD=build/fourstate_metal FOURSTATE_TOP_LIST=$(METAL_BUILD)/lists/wdu_top.f \
	  FOURSTATE_SLICE_LIST=$(METAL_BUILD)/lists/wdu_slice.f FOURSTATE_NETLIST=$(ECO_SLICE_BUILD)/final/$(SLICE).v
