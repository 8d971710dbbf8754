#!/bin/bash
# Loader frame count simulation: tools/frame_count.sh OUT_DIR FILE..
set -uo pipefail

out=$1
shift
mkdir -p "$out"
printf '%s\n' "$@" > "$out/files.f"

poppy sim -f "$out/files.f" --top frame_count_tb --timescale 1ns/1ps --threads "${THREADS:-4}" \
  > "$out/run.log" 2>&1
status=$?
grep -E 'FAIL|^frame count|ERROR' "$out/run.log" | head -20
if [ $status -ne 0 ] || ! grep -q '^FRAME COUNT PASS' "$out/run.log"; then
  echo "frame count simulation: FAIL, log in $out/run.log"
  exit 1
fi
echo "frame count simulation: PASS"
