#!/bin/bash
# Four-state reset simulation of the engine RTL: tools/reset_x.sh OUT_DIR FILE..
# Runs the cases core, fabric, both and power_up, each from unknown registers.
set -uo pipefail

out=$1
shift
mkdir -p "$out"
printf '%s\n' "$@" > "$out/files.f"

failed=()
for test_case in core fabric both power_up; do
  poppy sim -f "$out/files.f" --top reset_x_tb --timescale 1ns/1ps --threads "${THREADS:-4}" \
    +case=$test_case > "$out/$test_case.log" 2>&1
  status=$?
  grep -E '^ *[0-9.]+ ns |^RESET X|ERROR' "$out/$test_case.log" | head -40
  if [ $status -ne 0 ] || ! grep -q '^RESET X PASS' "$out/$test_case.log"; then
    failed+=("$test_case")
  fi
done

if [ ${#failed[@]} -gt 0 ]; then
  echo "reset simulation: FAIL in ${failed[*]}, logs in $out"
  exit 1
fi
echo "reset simulation: PASS"
