#!/usr/bin/env bash
# Steps of `make test`, each counted, so that one failure does not hide the others
set -u
cd "$(dirname "$0")/.."

steps=(bench-models mutants clock-mux-test four-state modeswitch crossing-assertions ci-flow early floorplan-check)
passed=0
failed=0
for step in "${steps[@]}"; do
  echo "=== make $step"
  start=$(date +%s)
  if make --no-print-directory "$step"; then
    passed=$((passed + 1))
    echo "=== make $step passed in $(( $(date +%s) - start )) s"
  else
    failed=$((failed + 1))
    echo "=== make $step FAILED in $(( $(date +%s) - start )) s"
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
