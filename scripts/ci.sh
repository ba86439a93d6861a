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

# Start a step in the background, its output in build/ci/NAME.out
pids=()
names=()
start_step() {
  local name=$1
  shift
  echo "== $name started: $*"
  ( start=$SECONDS; "$@"; status=$?; echo "== $name took $((SECONDS - start)) s"; exit $status ) \
    > "build/ci/$name.out" 2>&1 &
  pids+=($!)
  names+=("$name")
}

# Wait for the background steps, print their output and count them
finish_steps() {
  local index
  for index in "${!pids[@]}"; do
    local name=${names[$index]}
    if wait "${pids[$index]}"; then
      passed=$((passed + 1))
      cat "build/ci/$name.out"
      echo "== $name passed"
    else
      failed=$((failed + 1))
      failures+=("$name")
      cat "build/ci/$name.out"
      echo "== $name FAILED"
    fi
  done
  pids=()
  names=()
}

# Build the framing revision's sources, then run its design and bench checks
framing_step() {
  make framing &&
    signoff_step build/ci/framing.log signoff/ime_framing.toml --only design,bench -j 2 --out build/signoff/ci_framing
}

mkdir -p build/ci

step model-selftest python3 model/selftest.py
step cases-current python3 model/gen_cases.py --check tests/cases
for config in ime ime_step ime_framing; do
  step "config-$config" signoff validate "signoff/$config.toml"
done

# The functional checks and the placement share no file, so they run side
# by side (8 sign-off jobs beside synthesis and an 8-thread placement). The
# framing revision's checks take two more jobs and end long before them.
start_step function signoff_step build/ci/function.log signoff/ime.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci_function
start_step framing framing_step
start_step place make place
finish_steps

# The early sign-off reads the placed database beside the constraint checks.
# Only one make runs at a time, since each rewrites the stage hashes.
if [ -f build/ime/6_dpl.odb ]; then
  start_step place-checks make check
  start_step early signoff_step build/ci/early.log signoff/ime.toml --early build/ime/6_dpl.odb -j 8 --out build/signoff/ci_early
  finish_steps
  step floorplan-targets make check_floorplan
else
  for name in place-checks early floorplan-targets; do
    failed=$((failed + 1))
    failures+=("$name")
    echo "== $name FAILED: no placed database"
  done
fi

echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
