#!/usr/bin/env bash
# runs each CI step in turn and counts the outcomes; any failure fails the run
set -u
cd "$(dirname "$0")/.."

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

step "reference model" python3 model/test_ddu_model.py
step "documents" python3 scripts/check_docs.py doc/*.rst README.rst
step "document check on a bad input" python3 scripts/check_docs.py --expect-fail tests/cases/docs/bad.rst
step "bench, coverage and mutants of ddu_top on revision 4's rtl" make bench-top
step "bench, coverage and mutants of ddu_bank" make bench-bank
step "the AXI reset test on revision 3's rtl, which fails at exactly its checks" make rev4-before-mend
step "the in-flight window test on an ingest that takes a 257th field, which fails at exactly its checks" make rev4-window-wide
step "flow of ddu_bank through placement, equivalence, early sign-off, floorplan check" make ci-bank
step "flow of ddu_top through placement on the placed bank views, checks, early sign-off" make ci-top-placed
step "four-state reset simulation of revision 4's rtl" make rev4-fourstate
step "four-state check on a bad input" make fourstate-selftest
step "scan shift simulation of the placed bank" make scan-sim
step "scan shift check on crossed chains" make scan-sim-selftest
step "target checks on bad inputs" make targets-selftest
step "flat timing summary on bad inputs" make flat-timing-selftest
step "memory BIST through the ports of the placed netlists" make bist-sim-top-placed
step "memory BIST check on a bad input" make bist-sim-selftest
step "hand-off checks on bad inputs" make handoff-selftest
step "cell growth and unit size generators on bad inputs" make sizes-selftest

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
