# ============================================================================
# tools.mk : tool commands and options of the cci flow
# ============================================================================
THREADS        ?= 8

SYNTH          := gatesyn
PNR            := laypnr -threads $(THREADS) -no_splash -exit
VIEWER         := openroad -no_splash -exit
SIGNOFF        := signoff
SIGNOFF_SDC_DIR := /opt/signoff

# ---- synthesis ------------------------------------------------------------
export SYNTH_THREADS   := $(THREADS)
export SIGNOFF_SDC_DIR

SYNTH_RUN       = $(SYNTH) tools/synth.tcl
