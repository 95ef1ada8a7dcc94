#!/usr/bin/env bash
# every level rebuilt from the netlists to gds and signed off, then the project's own checks; any failure fails the run
set -u
cd "$(dirname "$0")/.."
# the thread count of the recorded runs; the tools give the same layout at any count, which the stamps still record
export NUM_THREADS="${NUM_THREADS:-8}"

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL ($((SECONDS - start)) s)"
  fi
}

# the top needs the bank's gds, views and sign-off report, so a bank that does not build ends the run
step "ddu_bank to gds and views, and its sign-off" make bank-signoff || true
if [ ! -f build/ddu_bank/6_final.gds ] || [ ! -f build/signoff/ddu_bank/report.json ]; then
  echo "signoff: the bank did not reach gds and sign-off"
  exit 1
fi
step "targets of the routed bank" make bank-route-checks
step "ddu_top to gds, its placement reports, and its sign-off" make top-place top-signoff
step "flat timing across both levels" make flat-timing
step "scan shift simulation of the routed bank" make scan-sim-routed
step "scan shift simulation of the routed top" make scan-sim-top
step "memory BIST through the ports of the routed netlists" make bist-sim-top
step "four-state reset simulation" make fourstate
step "targets that sign-off does not measure" make targets

# revision 2, the spared bank and top, and revision 3: the layouts are built in chain, each from the one before,
# and the four sign-offs run two at a time as their layouts are ready
chain_signoffs() {
  make -k -j 2 rev3-signoff spares-top-signoff spares-bank-signoff eco-signoff
  local status=$?
  local level
  for level in ddu_top_eco ddu_bank_spares ddu_top_spares ddu_top_rev3; do
    python3 -c 'import json, sys; print(sys.argv[1] + ": SIGNOFF " + json.load(open(sys.argv[2]))["verdict"])' \
      $level build/signoff/$level/report.json 2> /dev/null || echo "$level: no verdict"
  done
  return $status
}
step "revision 2, the spared levels and revision 3: layouts and sign-offs" chain_signoffs

step "revision 2: flat timing across both levels" make eco-flat-timing
step "revision 2: scan shift simulation of the routed top" make eco-scan-sim-top
step "revision 2: memory BIST through the ports of the routed netlists" make eco-bist-sim-top
step "revision 2: four-state reset simulation of the patched rtl" make eco-fourstate
step "revision 2: targets that sign-off does not measure" make eco-targets

step "spared bank: targets of the routed bank" make spares-bank-route-checks
step "spared levels: flat timing across both levels" make spares-flat-timing
step "spared bank: scan shift simulation against release 1.1's chains" make spares-scan-sim-bank
step "spared top: scan shift simulation against release 1.1's chains" make spares-scan-sim-top
step "spared levels: memory BIST through the ports of the routed netlists" make spares-bist-sim-top
step "spared levels: targets that sign-off does not measure, the spares among them" make spares-targets

step "revision 3: changed paths against the eco margins" make rev3-paths
step "revision 3: flat timing across both levels" make rev3-flat-timing
step "revision 3: scan shift simulation of the routed top" make rev3-scan-sim-top
step "revision 3: memory BIST through the ports of the routed netlists" make rev3-bist-sim-top
step "revision 3: four-state reset simulation of its rtl" make rev3-fourstate
step "revision 3: targets that sign-off does not measure, the spares in use among them" make rev3-targets

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
