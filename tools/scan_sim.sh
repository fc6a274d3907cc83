#!/usr/bin/env bash
# ============================================================================
# scan_sim.sh : scan shift testbench on a netlist
# ============================================================================
# usage: scan_sim.sh NETLIST TABLE WORK LANES
set -euo pipefail

netlist=$1
table=$2
work=$3
lanes=$4
mkdir -p "$work"

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
# The models are written from the cell functions in Liberty. The clock gates
# have no function there and take the hand-written model instead.
yosys -q -l "$work/models.log" \
  -p "read_liberty -ignore_miss_func $SLOW_LIB; write_verilog -noattr $work/cells.v"

# ----------------------------------------------------------------------------
# Shift
# ----------------------------------------------------------------------------
# Four states from unknown flops and SRAM contents. The SRAM models are the
# kit's own, whose read data reach only the D pins that scan_en deselects.
sram=$SRAM_DIR/verilog
poppy sim -nospecify --timescale 1ns/1ps --threads "${SCAN_SIM_THREADS:-3}" --seed 1 \
  --top cci_scan_tb -GLANES="$lanes" \
  "$work/cells.v" tb/models/sg13g2_slgcp_1.sv \
  "$sram/$SRAM_2P.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$sram/$SRAM_1P.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$netlist" tb/cci_scan_tb.sv "+chains=$table"
