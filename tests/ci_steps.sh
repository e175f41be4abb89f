#!/usr/bin/env bash
# Steps of `make test`, each counted, so that one failure does not hide the others
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0

count() {
  local step=$1 status=$2 start=$3
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "=== make $step passed in $(( $(date +%s) - start )) s"
  else
    failed=$((failed + 1))
    echo "=== make $step FAILED in $(( $(date +%s) - start )) s"
  fi
}

run_step() {
  local step=$1 start
  start=$(date +%s)
  echo "=== make $step"
  make --no-print-directory "$step"
  count "$step" $? "$start"
}

# The flow through placement takes longest and needs none of the simulations, so it runs beside
# them. Its output is shown once it ends.
mkdir -p build
flow_log=build/ci-flow.log
flow_start=$(date +%s)
make --no-print-directory ci-flow > "$flow_log" 2>&1 &
flow_job=$!

for step in bench-models mutants bench-depth clock-mux-test four-state modeswitch crossing-assertions; do
  run_step "$step"
done

wait "$flow_job"
flow_status=$?
echo "=== make ci-flow"
cat "$flow_log"
count ci-flow "$flow_status" "$flow_start"

for step in early floorplan-check; do
  run_step "$step"
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
