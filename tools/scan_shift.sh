#!/bin/bash
# Scan shift simulation of the finished netlists in $BUILD (default build): tools/scan_shift.sh [--keep-netlist] sbe_tile|sbe_engine [OUT_DIR]
# The chains are stitched after global placement and ordered again after the
# clock tree, whose log gives their lengths; SCAN_STAGE (default 5_finish) names
# the database that is shifted, and SCAN_STAGE_<level> that of one level.
# --keep-netlist simulates the netlists already in OUT_DIR, as edited for a fault run.
set -euo pipefail

keep_netlist=0
if [ "${1:-}" = --keep-netlist ]; then
  keep_netlist=1
  shift
fi
block=$1
build=${BUILD:-build}
out=${2:-$build/$block/scan_shift}
threads=${THREADS:-4}
mkdir -p "$out"

case $block in
  sbe_tile) levels=(sbe_tile) ;;
  sbe_engine) levels=(sbe_tile sbe_engine) ;;
  *) echo "no scan shift bench for $block" >&2; exit 1 ;;
esac

stage_of() {
  local name=SCAN_STAGE_$1
  echo "${!name:-${SCAN_STAGE:-5_finish}}"
}

# The chain lengths come from the clock tree's log, which must belong to the
# database that the shifted stage grew from
for level in "${levels[@]}"; do
  stage=$(stage_of "$level")
  if [ "$build/$level/3_cts.odb" -nt "$build/$level/logs/3_cts.log" ]; then
    echo "$build/$level/logs/3_cts.log is older than $build/$level/3_cts.odb" >&2
    exit 1
  fi
  if [ "$build/$level/3_cts.odb" -nt "$build/$level/$stage.odb" ]; then
    echo "$build/$level/$stage.odb is older than $build/$level/3_cts.odb" >&2
    exit 1
  fi
done

# Netlists of the stage, without physical-only cells
if [ $keep_netlist -eq 0 ]; then
  for level in "${levels[@]}"; do
    stage=$(stage_of "$level")
    cat > "$out/write_$level.tcl" <<TCL
read_db $build/$level/$stage.odb
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/$level.v
TCL
    laypnr -threads "$threads" -exit "$out/write_$level.tcl" > "$out/write_$level.log" 2>&1 \
      || { tail -20 "$out/write_$level.log"; exit 1; }
  done
fi

# Cell models. Clock gates get none from synthesis and come from tb/cells.
lib_args=()
for lib in $CELL_LIBS; do
  lib_args+=(--lib "$lib")
done
gatesyn models "${lib_args[@]}" -o "$out/cells.v" > "$out/models.log" 2>&1 \
  || { tail -20 "$out/models.log"; exit 1; }

# Chain lengths from the clock tree stage's report, checked against the scan flops of each netlist
python3 - "$block" "$out" "$build" <<'PY'
import re
import sys

block, out, build = sys.argv[1:4]


def stitched(level):
    chains = {}
    with open(f"{build}/{level}/logs/3_cts.log") as log:
        for line in log:
            found = re.match(r"scan chain (\d+): (\d+) flops", line)
            if found:
                chains[int(found[1])] = int(found[2])
    return chains


def netlist(level):
    with open(f"{out}/{level}.v") as handle:
        return handle.read()


def check_level(level, chains, expected):
    if sorted(chains) != expected:
        sys.exit(f"{level}: stitched chains {sorted(chains)}, expected {expected}")
    flops = len(re.findall(r"^\s*SDFH\w+\s", netlist(level), re.M))
    if flops != sum(chains.values()):
        sys.exit(f"{level}: {flops} scan flops in the netlist, {sum(chains.values())} on the chains")


tile = stitched("sbe_tile")
check_level("sbe_tile", tile, [0, 1, 2, 3])
lengths = dict(tile)
if block == "sbe_engine":
    top = stitched("sbe_engine")
    check_level("sbe_engine", top, [4, 5])
    tiles = len(re.findall(r"^\s*sbe_tile\s", netlist("sbe_engine"), re.M))
    if tiles != 8:
        sys.exit(f"sbe_engine: {tiles} tile instances, expected 8")
    lengths = {chain: tiles * tile[chain] for chain in tile}
    lengths.update(top)

# Every scan flop inverts, so a chain of odd length returns its pattern inverted
with open(f"{out}/chains.txt", "w") as plusargs:
    for chain, length in sorted(lengths.items()):
        plusargs.write(f"+chain{chain}={length}\n")
        print(f"chain {chain}: {length} flops, {'inverted' if length % 2 else 'true'} at scan_out")
PY
mapfile -t plusargs < "$out/chains.txt"

# Shift simulation
netlists=()
for level in "${levels[@]}"; do
  netlists+=("$out/$level.v")
done
printf '%s\n' "$out/cells.v" tb/cells/ICGx1_ASAP7_75t_L.v tb/macros/fakeram_256x64.sv \
  tb/macros/fakeram7_64x28.sv "${netlists[@]}" tb/scan_shift_tb.sv > "$out/files.f"
defines=()
if [ "$block" = sbe_engine ]; then
  defines=(-DSCAN_ENGINE)
fi

set +e
poppy sim -f "$out/files.f" "${defines[@]}" --top scan_shift_tb --timescale 1ns/1ps \
  --threads "$threads" "${plusargs[@]}" > "$out/sim.log" 2>&1
status=$?
set -e
grep -E '^(chain|SCAN SHIFT)|ERROR' "$out/sim.log" || true
if [ $status -ne 0 ] || ! grep -q '^SCAN SHIFT PASS' "$out/sim.log"; then
  echo "scan shift of $block: FAIL (exit $status), log in $out/sim.log"
  exit 1
fi
echo "scan shift of $block: PASS"
