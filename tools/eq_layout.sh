#!/bin/bash
# Equivalence of a layout stage's netlist with the RTL: tools/eq_layout.sh BLOCK DESIGN_JSON STAGE
# Scan is compared in functional mode: scan_en is held at 0, and scan_out, which
# the stitched chains drive and the RTL ties low, is taken off both designs.
set -euo pipefail

block=$1
design_json=$2
stage=$3

out=$(realpath -m build/$block/eq_$stage)
rm -rf "$out"
mkdir -p "$out/in"

# Stages of the synthesis run behind the layout, as hints.
# Without them the tile's proof was still open after 30 minutes on the placed
# netlist, and after 5 on the synthesized one.
stages=build/$block/synth/stages
if [ ! -f "$stages/hints.lec" ]; then
  echo "no synthesis stages in $stages" >&2
  exit 1
fi
cp -r "$stages" "$out/in/stages"

mapfile -t rtl_files < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design_json")
libs=($SYNTH_LIBS $MACRO_LIBS)

# Netlist of the stage, without physical-only cells
cat > "$out/write.tcl" <<TCL
read_db build/$block/$stage.odb
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/in/layout.v
TCL
laypnr -threads "${THREADS:-8}" -exit "$out/write.tcl" > "$out/write.log" 2>&1

python3 - "$out/in/layout.v" "$out/in/net.v" "$block" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
start = text.index("module " + sys.argv[3])
head_end = text.index(");", start)
head = text[start:head_end]
head = re.sub(r",\s*scan_out\b", "", head)
head = re.sub(r"\bscan_out\s*,\s*", "", head)
body = text[head_end:]
body = re.sub(r"\boutput\s+(\[[^\]]+\]\s*)?scan_out\s*;", lambda m: "wire " + (m.group(1) or "") + "scan_out;", body, count=1)
if "scan_out" in head or not re.search(r"wire\s+(\[[^\]]+\]\s*)?scan_out\s*;", body):
    sys.exit("scan_out not found as a port of " + sys.argv[3])
open(sys.argv[2], "w").write(text[:start] + head + body)
PY

lib_args=()
for lib in "${libs[@]}"; do
  lib_args+=(--lib "$lib")
done
blackbox_args=()
if [ "$block" = sbe_engine ]; then
  blackbox_args=(--blackbox sbe_tile)
fi
gatesyn ref --top "$block" "${lib_args[@]}" "${blackbox_args[@]}" --remove-port scan_out \
  --findings "$out/in/ref.findings" -o "$out/in/ref.v" "${rtl_files[@]}" > "$out/ref.log" 2>&1

quoted=$(printf "'%s', " "${libs[@]}")
cat > "$out/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$block'
verilog_design2_top: '$block'
liberty_files: [${quoted%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: [clk]
constants: {scan_en: 0}
hints: ['in/stages']
report_json: 'eq.json'
log_file: 'eq.log'
budget_wall_s: 600
threads: ${THREADS:-8}
YAML

cd "$out"
set +e
eqcheck --config job.yaml > run.log 2>&1
status=$?
set -e
tail -5 run.log
if [ $status -ne 0 ]; then
  echo "equivalence of $block $stage with the RTL: FAIL (exit $status)"
  exit 1
fi
echo "equivalence of $block $stage with the RTL: PASS"
