#!/bin/sh
# memory BIST run of the top: bist_sim.sh rtl|netlist|DELAYS.sdf DIR CACHE LIBRARIES.f SOURCE... (+plusargs pass through)
set -u
kind=$1
dir=$2
cache=$3
libraries=$4
shift 4
mkdir -p "$dir"

# zero delay, or the netlists annotated with the delays of one corner; the timing checks are then reported
# and not turned into unknowns, since the first stage of every synchronizer violates them by design
case $kind in
  rtl) timing="-nospecify" ;;
  netlist) timing="-nospecify -D BIST_NETLIST" ;;
  *.sdf) [ -f "$kind" ] || { echo "$dir: no file $kind"; echo "$dir: BIST FAIL"; exit 1; }
    timing="-D BIST_NETLIST -sdf max:bist_top_tb.dut=$kind -sdf_port_wires \
      -sdf_macro fakeram_256x128,fakeram7_64x256,fakeregfile_128x64 -tchk_report $dir/timing_checks.txt" ;;
  *) echo "bist_sim.sh: unknown kind $kind"; exit 2 ;;
esac

sources=""
for word in "$@"; do
  case $word in
    +*) sources="$sources $word" ;;
    *.f) sources="$sources -f $word" ;;
    *) [ -f "$word" ] || { echo "$dir: no file $word"; echo "$dir: BIST FAIL"; exit 1; }
       sources="$sources $word" ;;
  esac
done

start=$(date +%s)
# shellcheck disable=SC2086
timeout "${BIST_TIMEOUT:-1800}" ${SIM:-poppy} sim $timing --timescale 1ns/1ps --threads 2 --build-threads 2 --cache "$cache" \
  --top bist_top_tb -f "$libraries" $sources > "$dir/sim.log" 2>&1
status=$?
seconds=$(($(date +%s) - start))
grep -E '^(error|traffic|\[tchk\])' "$dir/sim.log"
verdict=$(grep -E '^BIST (PASS|FAIL)$' "$dir/sim.log" | tail -1)
if [ -z "$verdict" ]; then
  grep -v 'warning:' "$dir/sim.log" | tail -10
  verdict="BIST FAIL"
  status=1
fi
figures=$(grep -E '^BIST_FAIL ' "$dir/sim.log" | tail -1)
echo "$dir: $verdict${figures:+, $figures}, $seconds s"
[ $status -eq 0 ] && [ "$verdict" = "BIST PASS" ]
