#!/bin/bash
# Checks run on every landing
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name"
  if "$@"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$name")
  fi
}

# Verdicts other than PASS, OPEN and PARTIAL fail the step
signoff_step() {
  local log=$1
  shift
  signoff "$@" 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}
  local verdict
  verdict=$(grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' "$log" | tail -1)
  echo "verdict: ${verdict:-none}"
  [ "$status" -eq 0 ] && [[ "$verdict" =~ ^SIGNOFF\ (PASS|OPEN|PARTIAL) ]]
}

mkdir -p build/ci

step lock signoff lock
step rtl_checks signoff_step build/ci/rtl.log run signoff/bluffton.toml --only lock,design,bench,coverage,mutants -j 8 --out build/ci/signoff_rtl
step sram_model make sram-compare-faults
step flow_place make place
step floorplan_check make floorplan-check
step early_signoff signoff_step build/ci/early.log run signoff/bluffton.toml --early "$(make -s placed-odb)" -j 4 --out build/ci/signoff_early

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
