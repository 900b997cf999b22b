#!/bin/bash
# Landing checks
cd "$(dirname "$0")/.."
passed=0
failed=0

# Run one step and count it
step() {
  local name=$1
  shift
  echo "ci: step $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "ci: step $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    echo "ci: step $name FAILED in $((SECONDS - start)) s"
  fi
}

# Run the function checks beside the flow, since neither needs the other,
# and print their log once they end
mkdir -p build
( step signoff-function make ci-function; exit $failed ) > build/ci-function.log 2>&1 &
function_job=$!

step flow-place make ci-place
step signoff-early make ci-early
step floorplan-targets make ci-floorplan
step sram-clocks make ci-sram-clocks
step branch-gates make test-branch

if wait $function_job; then
  passed=$((passed + 1))
else
  failed=$((failed + 1))
fi
cat build/ci-function.log

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
