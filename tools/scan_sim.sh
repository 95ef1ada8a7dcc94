#!/bin/sh
# scan shift run of a netlist: scan_sim.sh NETLIST TOP DIR FILE... (+plusargs and -f lists pass through)
set -u
netlist=$1
top=$2
dir=$3
shift 3
mkdir -p "$dir"

# cell timing off: the run checks the chains' order, not their timing
${SIM:-poppy} sim -nospecify --timescale 1ns/1ps --threads 2 --build-threads 2 --cache "$dir/cache" \
  --top "$top" "$netlist" "$@" > "$dir/sim.log" 2>&1
status=$?
grep -v 'warning:' "$dir/sim.log"
[ $status -eq 0 ] && [ "$(grep -E '^SCAN (PASS|FAIL)$' "$dir/sim.log" | tail -1)" = "SCAN PASS" ]
