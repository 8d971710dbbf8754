#!/bin/bash
# Checks that run on every landing; each step's log is in build/ci/
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$log_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name ($((SECONDS - start)) s), last lines of $log_dir/$name.log:"
    tail -15 "$log_dir/$name.log" | sed 's/^/      /'
  fi
}

# A missing tool fails its checks; say so at once
step tools bash -c 'for tool in signoff make python3 tclsh verilator openroad; do command -v $tool || { echo "missing: $tool"; exit 1; }; done; make -s tools-present'

# Sign-off's own function checks on the frozen RTL: lock, design, bench, mutants and coverage
step function signoff run signoff/sbe_engine.toml --only lock,design,bench,mutants,coverage -j "$threads" --out "$log_dir/function"

# Synthesis of both levels, and no withdrawn macro in any list or netlist. The
# top's synthesis reads the finished tile's slow view, so this step also lays
# the tile out to GDS.
step synthesis make THREADS="$threads" synth
step memory-list make check-memory-list

# The loader's Gray frame count and FRAMES across core resets, which sign-off
# does not judge
step frame-count make THREADS="$threads" frame-count

# The tile's placement (already built by the synthesis step), its floorplan and
# scan targets, and its placed netlist against the RTL
step tile-placement make THREADS="$threads" sbe_tile-place
step tile-floorplan make THREADS="$threads" sbe_tile-check-floorplan
step tile-equivalence make THREADS="$threads" eq-tile-placed

# Constraints of both levels on their placements
step early-tile signoff run signoff/sbe_tile.toml --early build/sbe_tile/2_place.def -j "$threads" --out "$log_dir/early_tile"
# The top placed on the tile's views at every corner, so that its scan chains
# are stitched and every exception of its constraints has paths to match
step tile-views make THREADS="$threads" sbe_tile-views
step top-placement make THREADS="$threads" sbe_engine-place
step top-floorplan make THREADS="$threads" sbe_engine-check-floorplan
step early-engine signoff run signoff/sbe_engine.toml --early build/sbe_engine/2_place.def -j "$threads" --out "$log_dir/early_engine"

if [ ${#failures[@]} -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
