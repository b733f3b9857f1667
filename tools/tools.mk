# ===========================================================================
# tools.mk
# Tool names and command lines for the Makefile
# ===========================================================================

SYNTH   := gatesyn
PNR     := laypnr
SIM     := poppy
EQUIV   := eqcheck
VIEWER  := openroad
SIGNOFF := signoff
PYTHON  := python3

# Runs repeat exactly only at a fixed thread count.
THREADS := 6

# ---------------------------------------------------------------------------
# Versions, part of every stage's input hash
# ---------------------------------------------------------------------------

SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null | head -n 1)
PNR_VERSION   := $(shell $(PNR) --version 2>/dev/null | head -n 1)

# ---------------------------------------------------------------------------
# Command lines
# ---------------------------------------------------------------------------

SYNTH_RUN = $(SYNTH) tools/synth.tcl
PNR_RUN   = $(PNR) -exit -no_splash -threads $(THREADS)
EQUIV_RUN = tools/eqcheck/run.sh
IMAGE_RUN = QT_QPA_PLATFORM=offscreen $(VIEWER) -no_init -no_splash -exit
STREAM_RUN = klayout -zz -r

# $(call SIM_RUN,bench,file lists,files), in four states with the cells'
# specify blocks off
SIM_RUN = $(SIM) sim -nospecify --seed 1 --top $(1) $(addprefix -f ,$(2)) $(3)
