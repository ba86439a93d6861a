#!/bin/bash
# Checks run at every landing
set -u

cd "$(dirname "$0")/.."
passed=0
failed=0
failures=()

# Run one named step and count it
step() {
  local name=$1
  shift
  echo "== $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "== $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "== $name FAILED after $((SECONDS - start)) s"
  fi
}

# Expect SIGNOFF PARTIAL or better from a signoff run
signoff_step() {
  local log=$1
  shift
  signoff run "$@" 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] && grep -q '^SIGNOFF \(PASS\|PARTIAL\|OPEN\)' "$log"
}

mkdir -p build/ci

step model-selftest python3 model/selftest.py
step cases-current python3 model/gen_cases.py --check tests/cases
step function signoff_step build/ci/function.log signoff/ime.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci_function
step place make place
step place-checks make check
step early signoff_step build/ci/early.log signoff/ime.toml --early build/ime/6_dpl.odb -j 8 --out build/signoff/ci_early
step floorplan-targets make check_floorplan

echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
