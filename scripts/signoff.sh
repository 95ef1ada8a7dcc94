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

# the layouts: release 1.1's bank, its spared copy, the top from revision 4's rtl on the spared bank's views, and
# the spared top; the three sign-offs run two at a time as their layouts are ready
layouts() {
  make -k -j 2 bank-signoff spares-bank-signoff top-place spares-top-signoff
  local status=$?
  local level
  for level in ddu_bank ddu_bank_spares ddu_top_spares; do
    python3 -c 'import json, sys; print(sys.argv[1] + ": SIGNOFF " + json.load(open(sys.argv[2]))["verdict"])' \
      $level build/signoff/$level/report.json 2> /dev/null || echo "$level: no verdict"
  done
  return $status
}
step "both levels to gds, the spared levels, and their sign-offs" layouts

step "targets of the routed bank" make bank-route-checks
step "targets of the spared bank" make spares-bank-route-checks
step "flat timing across both levels" make spares-flat-timing
step "scan shift simulation of the spared bank against release 1.1's chains" make spares-scan-sim-bank
step "scan shift simulation of the spared top" make spares-scan-sim-top
step "memory BIST through the ports of the routed netlists" make spares-bist-sim-top
step "four-state reset simulation of revision 4's rtl" make rev4-fourstate
step "targets that sign-off does not measure, the spares among them" make spares-targets

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
