#!/usr/bin/env bash
# ============================================================
# synth.sh    ORFS synthesis of dxe_top into the build folder
# ============================================================

set -euo pipefail

build=$(realpath -m "$1")
work=$build/orfs
results=$work/results/ihp-sg13g2/dxe_top/base

# start clean, so that ORFS's own time stamps can't skip a step
rm -rf "$work"
make -C "$FLOW_HOME" \
  DESIGN_CONFIG="$(realpath flow/dxe_top/config.mk)" \
  WORK_HOME="$work" \
  TOP_CHANNEL_VIEWS="$(realpath "$TOP_CHANNEL_VIEWS")" \
  TOP_VERILOG_FILES="$(realpath $TOP_VERILOG_FILES | tr '\n' ' ')" \
  do-yosys-canonicalize do-yosys

cp "$results/1_2_yosys.v" "$build/synth.v"
cp "$work/reports/ihp-sg13g2/dxe_top/base/synth_stat.txt" "$build/reports/synth_stat.txt"
