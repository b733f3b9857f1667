# ===========================================================================
# handoff.mk
# Hand-off views of the slice and the top
# ===========================================================================

# Included by the Makefile after its own rules, whose tools.mk gives PNR_RUN,
# STREAM_RUN, PYTHON and PNR_VERSION.

.PHONY: handoff pin-order

# ---------------------------------------------------------------------------
# Sources and folders
# ---------------------------------------------------------------------------

# Each source folder holds its level's routed .odb and .def. The databases
# are read as they stand, so that the hand-off never starts a layout stage.
# The slice is the one after the address parity ECO, and the top holds
# those slices.
HANDOFF_SOURCE_wdu_slice ?= build/wdu_slice_eco/final
HANDOFF_SOURCE_wdu_top   ?= build/wdu_top/final

# Run that made the top's source database, named in the pin order table
HANDOFF_TOP_RUN ?= 035

HANDOFF_OUT  ?= build/handoff
HANDOFF_WORK := $(HANDOFF_OUT)/work

HANDOFF_LEVELS      := wdu_slice wdu_top
HANDOFF_CORNERS     := slow typical fast
HANDOFF_MODES       := func shift
HANDOFF_THREADS     := 4
HANDOFF_STAMP       := scripts/stamp.sh
HANDOFF_WORDS        = -- "$(PNR_VERSION)" THREADS=$(HANDOFF_THREADS)

# The constraints are handed off at the specification's corners, SS and FF.
HANDOFF_SDC_CORNERS := slow fast

HANDOFF_BLOCKS_wdu_slice :=
HANDOFF_BLOCKS_wdu_top   := wdu_slice

# Inputs of every session of a level at a corner: scripts, settings, database
# and the timing views of the blocks it holds
handoff_common = flow/handoff.tcl flow/common.tcl flow/libraries.tcl flow/$(1)/config.mk $(HANDOFF_SOURCE_$(1))/$(1).odb \
                 $(foreach block,$(HANDOFF_BLOCKS_$(1)),$(HANDOFF_OUT)/$(block)/$(block)_$(2).lib)

# $(call handoff_session,design,step,corner,mode,log)
handoff_session = HANDOFF_STEP=$(2) HANDOFF_CORNER=$(3) HANDOFF_MODE=$(4) \
  HANDOFF_DB=$(HANDOFF_SOURCE_$(1))/$(1).odb HANDOFF_VIEWS=$(HANDOFF_OUT)/$(1) HANDOFF_WORK=$(HANDOFF_WORK)/$(1) \
  $(if $(HANDOFF_BLOCKS_$(1)),HANDOFF_BLOCK_VIEWS=$(HANDOFF_OUT)/$(HANDOFF_BLOCKS_$(1))) \
  FLOW_DESIGN=$(1) FLOW_BUILD=$(HANDOFF_WORK)/$(1) FLOW_SDC=constraints/$(1)_$(4).sdc FLOW_THREADS=$(HANDOFF_THREADS) \
  $$(PNR_RUN) flow/handoff.tcl > $(5) 2>&1 || { tail -n 30 $(5); exit 1; }

# ---------------------------------------------------------------------------
# Parasitics, abstract and netlist
# ---------------------------------------------------------------------------

# $(call handoff_parasitics,design,corner)
define handoff_parasitics
$(HANDOFF_WORK)/$(1)/parasitics_$(2).sha256: FORCE | $(call handoff_common,$(1),$(2))
	@$(HANDOFF_STAMP) $$@ $(call handoff_common,$(1),$(2)) $(HANDOFF_WORDS)

$(HANDOFF_OUT)/$(1)/$(1)_$(2).spef: private THREADS := $(HANDOFF_THREADS)
$(HANDOFF_OUT)/$(1)/$(1)_$(2).spef: $(HANDOFF_WORK)/$(1)/parasitics_$(2).sha256
	$(call handoff_session,$(1),parasitics,$(2),func,$(HANDOFF_WORK)/$(1)/parasitics_$(2).log)
endef

# $(call handoff_layout,design)
define handoff_layout
$(HANDOFF_WORK)/$(1)/layout.sha256: FORCE | $(call handoff_common,$(1),slow)
	@$(HANDOFF_STAMP) $$@ $(call handoff_common,$(1),slow) $(HANDOFF_WORDS)

$(HANDOFF_OUT)/$(1)/$(1).lef $(HANDOFF_OUT)/$(1)/$(1).v: private THREADS := $(HANDOFF_THREADS)
$(HANDOFF_OUT)/$(1)/$(1).lef $(HANDOFF_OUT)/$(1)/$(1).v &: $(HANDOFF_WORK)/$(1)/layout.sha256
	$(call handoff_session,$(1),layout,slow,func,$(HANDOFF_WORK)/$(1)/layout.log)
endef

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

# The project's constraints are read on the routed database and written out
# by the timer, with the clock arrival at the register that the port budgets
# count from. The hand-off SDC times the ports against virtual clocks with
# that arrival as their latency. The check reads it alone on the same
# database, and its slack must match within 1 ps between registers and at
# every port with the clock pessimism removal off.

# $(call handoff_constraints,design,mode,corner)
define handoff_constraints
$(HANDOFF_WORK)/$(1)/$(2)_$(3).sha256: FORCE | $(call handoff_common,$(1),$(3)) $(HANDOFF_OUT)/$(1)/$(1)_$(3).spef
	@$(HANDOFF_STAMP) $$@ $(call handoff_common,$(1),$(3)) $(HANDOFF_OUT)/$(1)/$(1)_$(3).spef \
	  constraints/$(1)*.sdc /opt/signoff/sdc.tcl scripts/handoff_sdc.py $(HANDOFF_WORDS)

$(HANDOFF_OUT)/$(1)/$(1)_$(2)_$(3).sdc: private THREADS := $(HANDOFF_THREADS)
$(HANDOFF_OUT)/$(1)/$(1)_$(2)_$(3).sdc: $(HANDOFF_WORK)/$(1)/$(2)_$(3).sha256
	$(call handoff_session,$(1),constraints,$(3),$(2),$(HANDOFF_WORK)/$(1)/constraints_$(2)_$(3).log)
	$(PYTHON) scripts/handoff_sdc.py $(HANDOFF_WORK)/$(1)/$(2)_$(3).written.sdc \
	  --clock $(HANDOFF_WORK)/$(1)/$(2)_$(3).clock --objects $(HANDOFF_WORK)/$(1)/$(2)_$(3).objects \
	  --design $(1) --mode $(2) --corner $(3) --constraints constraints/$(1)_$(2).sdc \
	  --database $(HANDOFF_SOURCE_$(1))/$(1).odb --out $$@

$(HANDOFF_WORK)/$(1)/check_$(2)_$(3).sha256: FORCE | $(call handoff_common,$(1),$(3)) $(HANDOFF_OUT)/$(1)/$(1)_$(3).spef \
    $(HANDOFF_OUT)/$(1)/$(1)_$(2)_$(3).sdc
	@$(HANDOFF_STAMP) $$@ $(call handoff_common,$(1),$(3)) $(HANDOFF_OUT)/$(1)/$(1)_$(3).spef \
	  $(HANDOFF_OUT)/$(1)/$(1)_$(2)_$(3).sdc $(HANDOFF_WORK)/$(1)/$(2)_$(3).project.slack \
	  scripts/handoff_compare.py $(HANDOFF_WORDS)

$(HANDOFF_WORK)/$(1)/check_$(2)_$(3).rpt: private THREADS := $(HANDOFF_THREADS)
$(HANDOFF_WORK)/$(1)/check_$(2)_$(3).rpt: $(HANDOFF_WORK)/$(1)/check_$(2)_$(3).sha256
	HANDOFF_SDC=$(HANDOFF_OUT)/$(1)/$(1)_$(2)_$(3).sdc \
	  $(call handoff_session,$(1),check,$(3),$(2),$(HANDOFF_WORK)/$(1)/check_$(2)_$(3).log)
	$(PYTHON) scripts/handoff_compare.py $(HANDOFF_WORK)/$(1)/$(2)_$(3).project.slack \
	  $(HANDOFF_WORK)/$(1)/$(2)_$(3).handoff.slack --out $$@
endef

# ---------------------------------------------------------------------------
# Timing views
# ---------------------------------------------------------------------------

# Each corner's view is written in a session of its own, since a view takes
# the slow clock-to-output of every corner loaded with it. A view takes the
# clocks, case analysis and derates of the func SDC and none of its port
# delays, so the SDC at SS serves every corner.

# $(call handoff_model,design,corner)
define handoff_model
$(HANDOFF_WORK)/$(1)/model_$(2).sha256: FORCE | $(call handoff_common,$(1),$(2)) $(HANDOFF_OUT)/$(1)/$(1)_$(2).spef \
    $(HANDOFF_OUT)/$(1)/$(1)_func_slow.sdc
	@$(HANDOFF_STAMP) $$@ $(call handoff_common,$(1),$(2)) $(HANDOFF_OUT)/$(1)/$(1)_$(2).spef \
	  $(HANDOFF_OUT)/$(1)/$(1)_func_slow.sdc $(HANDOFF_WORDS)

$(HANDOFF_OUT)/$(1)/$(1)_$(2).lib: private THREADS := $(HANDOFF_THREADS)
$(HANDOFF_OUT)/$(1)/$(1)_$(2).lib: $(HANDOFF_WORK)/$(1)/model_$(2).sha256
	HANDOFF_SDC=$(HANDOFF_OUT)/$(1)/$(1)_func_slow.sdc \
	  $(call handoff_session,$(1),model,$(2),func,$(HANDOFF_WORK)/$(1)/model_$(2).log)
endef

$(foreach level,$(HANDOFF_LEVELS), \
  $(eval $(call handoff_layout,$(level))) \
  $(foreach corner,$(HANDOFF_CORNERS), \
    $(eval $(call handoff_parasitics,$(level),$(corner))) \
    $(eval $(call handoff_model,$(level),$(corner)))) \
  $(foreach corner,$(HANDOFF_SDC_CORNERS), \
    $(foreach mode,$(HANDOFF_MODES), \
      $(eval $(call handoff_constraints,$(level),$(mode),$(corner))))))

# ---------------------------------------------------------------------------
# GDS
# ---------------------------------------------------------------------------

# The slice is streamed from its routed DEF, and the top is merged with that
# slice layout through the hand-off's slice abstract.
HANDOFF_SLICE_GDS := $(HANDOFF_OUT)/wdu_slice/wdu_slice.gds
HANDOFF_TOP_GDS   := $(HANDOFF_OUT)/wdu_top/wdu_top.gds

$(HANDOFF_WORK)/wdu_slice/gds.sha256: FORCE | $(HANDOFF_SOURCE_wdu_slice)/wdu_slice.def
	@$(HANDOFF_STAMP) $@ flow/gds.py $(HANDOFF_SOURCE_wdu_slice)/wdu_slice.def

$(HANDOFF_SLICE_GDS): $(HANDOFF_WORK)/wdu_slice/gds.sha256
	mkdir -p $(@D)
	FLOW_DESIGN=wdu_slice GDS_DEF=$(HANDOFF_SOURCE_wdu_slice)/wdu_slice.def GDS_OUT=$@ \
	  $(STREAM_RUN) flow/gds.py > $(HANDOFF_WORK)/wdu_slice/gds.log 2>&1 \
	  || { tail -n 30 $(HANDOFF_WORK)/wdu_slice/gds.log; exit 1; }

$(HANDOFF_WORK)/wdu_top/gds.sha256: FORCE | $(HANDOFF_SOURCE_wdu_top)/wdu_top.def $(HANDOFF_SLICE_GDS) \
    $(HANDOFF_OUT)/wdu_slice/wdu_slice.lef
	@$(HANDOFF_STAMP) $@ flow/gds.py $(HANDOFF_SOURCE_wdu_top)/wdu_top.def $(HANDOFF_SLICE_GDS) \
	  $(HANDOFF_OUT)/wdu_slice/wdu_slice.lef

$(HANDOFF_TOP_GDS): $(HANDOFF_WORK)/wdu_top/gds.sha256
	mkdir -p $(@D)
	FLOW_DESIGN=wdu_top GDS_DEF=$(HANDOFF_SOURCE_wdu_top)/wdu_top.def GDS_OUT=$@ \
	GDS_BLOCK_LEFS=$(HANDOFF_OUT)/wdu_slice/wdu_slice.lef GDS_BLOCK_LAYOUTS=$(HANDOFF_SLICE_GDS) \
	  $(STREAM_RUN) flow/gds.py > $(HANDOFF_WORK)/wdu_top/gds.log 2>&1 \
	  || { tail -n 30 $(HANDOFF_WORK)/wdu_top/gds.log; exit 1; }

# ---------------------------------------------------------------------------
# Pixel pin order
# ---------------------------------------------------------------------------

# The hand-off carries the table of the top's notch pins, and the script
# fails on a pixel pin that is missing or off its notch edge.
HANDOFF_PIN_ORDER := $(HANDOFF_OUT)/wdu_top/pin_order.rst

$(HANDOFF_WORK)/wdu_top/pin_order.sha256: FORCE | $(HANDOFF_SOURCE_wdu_top)/wdu_top.def
	@$(HANDOFF_STAMP) $@ scripts/pin_order.py scripts/check_floorplan.py scripts/check_top_floorplan.py \
	  $(HANDOFF_SOURCE_wdu_top)/wdu_top.def -- $(HANDOFF_TOP_RUN)

$(HANDOFF_PIN_ORDER): $(HANDOFF_WORK)/wdu_top/pin_order.sha256
	mkdir -p $(dir $@)
	$(PYTHON) scripts/pin_order.py $(HANDOFF_SOURCE_wdu_top)/wdu_top.def --run $(HANDOFF_TOP_RUN) --out $@

# The committed table in doc/ (make pin-order writes it again)
pin-order:
	$(PYTHON) scripts/pin_order.py $(HANDOFF_SOURCE_wdu_top)/wdu_top.def --run $(HANDOFF_TOP_RUN) \
	  --out doc/pin_order.rst

# ---------------------------------------------------------------------------
# Hand-off
# ---------------------------------------------------------------------------

HANDOFF_VIEWS := $(HANDOFF_SLICE_GDS) $(HANDOFF_TOP_GDS) $(HANDOFF_PIN_ORDER) \
  $(foreach level,$(HANDOFF_LEVELS), \
    $(HANDOFF_OUT)/$(level)/$(level).lef $(HANDOFF_OUT)/$(level)/$(level).v \
    $(foreach corner,$(HANDOFF_CORNERS), \
      $(HANDOFF_OUT)/$(level)/$(level)_$(corner).lib $(HANDOFF_OUT)/$(level)/$(level)_$(corner).spef) \
    $(foreach corner,$(HANDOFF_SDC_CORNERS), \
      $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_OUT)/$(level)/$(level)_$(mode)_$(corner).sdc)))

HANDOFF_CHECKS := $(foreach level,$(HANDOFF_LEVELS), \
  $(foreach corner,$(HANDOFF_SDC_CORNERS), \
    $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/$(level)/check_$(mode)_$(corner).rpt)))

handoff: $(HANDOFF_VIEWS) $(HANDOFF_CHECKS)
	cat $(HANDOFF_CHECKS) > $(HANDOFF_WORK)/checks.rpt
	cd $(HANDOFF_OUT) && sha256sum $(patsubst $(HANDOFF_OUT)/%,%,$(HANDOFF_VIEWS)) > views.sha256
