#!/bin/sh
# four-state run of the reset bench: fourstate.sh FILES.f LOG
set -u
files=$1
log=$2
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
mkdir -p "$(dirname "$log")"

# no -initreg and no --x-initial, so that every register starts unknown
${SIM:-poppy} sim -f "$files" -v "$platform/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  --top fourstate_tb --seed 1 --threads 2 --build-threads 2 --timescale 1ns/1ps \
  --cache "${log%.log}.cache" > "$log" 2>&1
