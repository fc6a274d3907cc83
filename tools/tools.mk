# ============================================================================
# tools.mk : tool commands and options of the cci flow
# ============================================================================
THREADS        ?= 8

SYNTH          := gatesyn
PNR            := laypnr -threads $(THREADS) -no_splash -exit
VIEWER         := openroad -no_splash -exit
# The ECO's repair rounds extract the layout with the extractor that sign-off
# runs (flow/eco_spef.tcl)
export ECO_EXTRACTOR := $(VIEWER)
SIGNOFF        := signoff
SIM            := poppy sim
SIGNOFF_SDC_DIR := /opt/signoff

# ---- synthesis ------------------------------------------------------------
export SYNTH_THREADS   := $(THREADS)
export SIGNOFF_SDC_DIR

SYNTH_RUN       = $(SYNTH) tools/synth.tcl
# The same script for the ECO, which can write and follow the operator
# choices of a run (SYNTH_CHOICES, SYNTH_LIKE)
ECO_SYNTH_RUN   = $(SYNTH) tools/eco_synth.tcl
ECO_SYNTH_FILES = tools/synth.tcl tools/eco_synth.tcl

# ---- simulation -----------------------------------------------------------
# The SRAM models' specify blocks are turned off, and the timescale is the
# one the sign-off bench runs with. SIM_KNOWN_START starts every register at 0.
SIM_OPTIONS     := -nospecify --timescale 1ns/1ps --threads 4
SIM_KNOWN_START := --x-initial 0

SIM_RUN         = $(SIM) $(SIM_OPTIONS) --seed 1 --top
# One thread each, for runs that go side by side
SIM_RUN_SERIAL  = $(SIM) $(subst --threads 4,--threads 1,$(SIM_OPTIONS)) --seed 1 --top

# ---- equivalence ----------------------------------------------------------
# The scan outputs are tied low in the RTL and come from the chains in the
# layout, so they are left out of the comparison. Scan data pins are open
# until the chains are stitched and are tied low in the checked copy, which
# scan_en held at 0 never reads. The budget holds for each of the two jobs.
export EQUIV_CLOCKS       := clk_core clk_reg
export EQUIV_CONSTANTS    := $(SCAN_ENABLE)=0
export EQUIV_HIDDEN_PORTS := scan_out
export EQUIV_TIE_OPEN     := sg13g2_sdf*:SCD
export EQUIV_THREADS      := $(THREADS)
export EQUIV_BUDGET       := 480

EQUIV_RUN       = tools/equiv.sh
EQUIV_MUTANT    = $(PYTHON) tools/equiv_mutant.py

# ---- scan shift -----------------------------------------------------------
SCAN_SIM        = tools/scan_sim.sh
export SCAN_SIM_THREADS := 3

# ---- ECO --------------------------------------------------------------------
export ECO_REPAIR_HOOK := tools/eco_repair.tcl
