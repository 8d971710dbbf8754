#!/bin/bash
# Own benches of the frame count: tools/frame_count.sh OUT_DIR TOP PASS_LINE FILE..
# The seed is pinned, so a run repeats exactly.
set -uo pipefail

out=$1
top=$2
pass_line=$3
shift 3
mkdir -p "$out"
printf '%s\n' "$@" > "$out/files.f"

poppy sim -f "$out/files.f" --top "$top" --timescale 1ns/1ps --threads "${THREADS:-4}" --seed "${SEED:-1}" \
  > "$out/run.log" 2>&1
status=$?
grep -E 'FAIL|^frame count|^frames reset|ERROR' "$out/run.log" | head -20
if [ $status -ne 0 ] || ! grep -qx "$pass_line" "$out/run.log"; then
  echo "$top: FAIL, log in $out/run.log"
  exit 1
fi
echo "$top: PASS"
