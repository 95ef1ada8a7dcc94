#!/bin/sh
# four-state run of a bench on ddu_top: fourstate.sh FILES.f LOG [PLUSARGS]
# FOURSTATE_TOP names the bench (fourstate_tb unless set), and SIM_TIMEOUT bounds the run in seconds where set
set -u
files=$1
log=$2
shift 2
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
mkdir -p "$(dirname "$log")"

# no -initreg and no --x-initial, so that every register starts unknown
cells=$platform/verilog/stdcell
${SIM_TIMEOUT:+timeout "$SIM_TIMEOUT"} ${SIM:-poppy} sim -f "$files" \
  -v "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" -v "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" \
  -v "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
  --top "${FOURSTATE_TOP:-fourstate_tb}" --seed 1 --threads 2 --build-threads 2 --timescale 1ns/1ps \
  --cache "${log%.log}.cache" "$@" > "$log" 2>&1
