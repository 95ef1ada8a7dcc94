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

# revision 2: the eco on release 1.1's routed top, with the patched rtl and bench
step "revision 2: eco on the routed top, its changed paths and its sign-off" make eco-signoff
step "revision 2: flat timing across both levels" make eco-flat-timing
step "revision 2: scan shift simulation of the routed top" make eco-scan-sim-top
step "revision 2: memory BIST through the ports of the routed netlists" make eco-bist-sim-top
step "revision 2: four-state reset simulation of the patched rtl" make eco-fourstate
step "revision 2: targets that sign-off does not measure" make eco-targets

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
