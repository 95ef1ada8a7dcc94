#!/bin/sh
# figures of the block's timing at its ports: figures_sim.sh FILES.f LOG [PLUSARGS]
set -u
files=$1
log=$2
shift 2
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
mkdir -p "$(dirname "$log")"

# the clock gates' cells come from the kit's models
cells=$platform/verilog/stdcell
timeout "${FIGURES_TIMEOUT:-600}" ${SIM:-poppy} sim -f "$files" -v "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  -v "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" -v "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
  --top figures_tb --seed 1 --threads 2 --build-threads 2 --timescale 1ns/1ps \
  --cache "${log%.log}.cache" "$@" > "$log" 2>&1
