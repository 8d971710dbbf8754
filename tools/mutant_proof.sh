#!/bin/bash
# Sequential equivalence from reset between a unit and its mutants:
#   tools/mutant_proof.sh LEVEL [NAME ..]
# LEVEL is tile (sbe_tile, designs/sbe_tile.json) or engine (sbe_engine,
# design.json). The mutants are the RTL edits of tests/mutants/mutants.txt.
# Both designs are synthesized alike, so that the checker pairs what the
# mutant leaves unchanged, and compared at the unit's ports after a reset of
# three cycles, with scan_en held at 0. The macros stay black boxes; both
# designs take the proof copies of their wrappers (tests/mutants/macros), and
# registers without a reset start alike in both. A verdict other than the
# expected one, an undecided proof or a run that fails makes the script exit 1.
set -euo pipefail

level=$1
shift
case $level in
  tile) top=sbe_tile; design_json=designs/sbe_tile.json ;;
  engine) top=sbe_engine; design_json=design.json ;;
  *) echo "unknown level $level" >&2; exit 1 ;;
esac
list=tests/mutants/mutants.txt
budget=${MUTANT_BUDGET_S:-900}
threads=${THREADS:-4}
out=$(realpath -m build/mutants/$level)
mkdir -p "$out"

mapfile -t rtl_files < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design_json")
clocks=$(python3 -c 'import json, sys; print(", ".join(c["port"] for c in json.load(open(sys.argv[1]))["clocks"]))' "$design_json")
resets=$(python3 -c '
import json, sys
design = json.load(open(sys.argv[1]))
resets = [design["reset"]] + (design.get("more_resets") or [])
print(", ".join("%s: %d" % (r["port"], 0 if r["active"] == "low" else 1) for r in resets))' "$design_json")
libs=($SYNTH_LIBS $MACRO_LIBS)
lib_args=()
for lib in "${libs[@]}"; do
  lib_args+=(--lib "$lib")
done
quoted=$(printf "'%s', " "${libs[@]}")

synthesize() {
  local source_dir=$1 netlist=$2 log=$3
  local files=()
  for file in "${rtl_files[@]}"; do
    files+=("$source_dir/${file#rtl/}")
  done
  if [ -f "$source_dir/extra.f" ]; then
    mapfile -t -O "${#files[@]}" files < "$source_dir/extra.f"
  fi
  cp tests/mutants/macros/*.sv "$source_dir/"
  gatesyn --top "$top" "${lib_args[@]}" --threads "$threads" --same-polarity --effort 0 --registers keep \
    -o "$netlist" "${files[@]}" > "$log" 2>&1
}

# The unchanged unit, synthesized once for all mutants
mkdir -p "$out/golden"
rm -rf "$out/golden/rtl"
cp -r rtl "$out/golden/rtl"
synthesize "$out/golden/rtl" "$out/golden/net.v" "$out/golden/synth.log"

# The named mutants, or every line of the list
if [ $# -gt 0 ]; then
  names=("$@")
else
  mapfile -t names < <(grep -v '^#' "$list" | cut -d'|' -f1 | tr -d ' ' | grep .)
fi

summary=$out/summary.txt
: > "$summary"
failed=0
for name in "${names[@]}"; do
  line=$(grep -E "^$name[[:space:]]*\|" "$list" || true)
  if [ -z "$line" ]; then
    echo "$name: not in $list" | tee -a "$summary"
    failed=1
    continue
  fi
  IFS='|' read -r _ draw instance expected file edits change <<< "$line"
  instance=$(echo $instance)
  expected=$(echo $expected)
  file=$(echo $file)
  edits=$(echo "$edits" | sed 's/^ *//; s/ *$//')
  if [[ " ${rtl_files[*]} " != *" $file "* ]]; then
    echo "$name: $file is not part of $top, not run" | tee -a "$summary"
    continue
  fi

  # The mutated copy of the RTL. At the top a mutant of one tile gets its own
  # copies of the tile and of the changed module.
  work=$out/$name
  rm -rf "$work"
  mkdir -p "$work/in"
  cp -r rtl "$work/rtl"
  sed -i "$edits" "$work/$file"
  if cmp -s "$file" "$work/$file"; then
    echo "$name: the edits changed nothing in $file" | tee -a "$summary"
    failed=1
    continue
  fi
  if [ "$level" = engine ] && [ "$instance" != - ]; then
    module=$(basename "$file" .sv)
    if [ "$module" != sbe_tile ]; then
      sed "s/^module $module\b/module ${module}_mutant/" "$work/$file" > "$work/rtl/${module}_mutant.sv"
      cp "$file" "$work/$file"
      echo "$work/rtl/${module}_mutant.sv" >> "$work/rtl/extra.f"
    fi
    sed -e "s/^module sbe_tile\b/module sbe_tile_mutant/" \
      -e "s/^\(\s*\)$module \(u_[a-z_]*\) (/\1${module}_mutant \2 (/" "$work/rtl/sbe_tile.sv" \
      > "$work/rtl/sbe_tile_mutant.sv"
    [ "$module" = sbe_tile ] && cp rtl/sbe_tile.sv "$work/rtl/sbe_tile.sv"
    echo "$work/rtl/sbe_tile_mutant.sv" >> "$work/rtl/extra.f"
    sed -i "s/^\(\s*\)sbe_tile $instance (/\1sbe_tile_mutant $instance (/" "$work/rtl/sbe_engine.sv"
    if cmp -s rtl/sbe_engine.sv "$work/rtl/sbe_engine.sv"; then
      echo "$name: no instance $instance in rtl/sbe_engine.sv" | tee -a "$summary"
      failed=1
      continue
    fi
  fi
  diff -r rtl "$work/rtl" > "$work/edits.diff" || true
  cp "$out/golden/net.v" "$work/in/golden.v"
  synthesize "$work/rtl" "$work/in/mutant.v" "$work/synth.log"

  cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/golden.v']
  - ['in/mutant.v']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${quoted%, }]
mode: reset
clock: [$clocks]
reset: {$resets}
reset_cycles: 3
unset_registers: coupled
constants: {scan_en: 0}
report_json: 'eq.json'
log_file: 'eq.log'
trace_vcd: 'difference.vcd'
budget_wall_s: $budget
threads: $threads
YAML
  if [[ "$clocks" == *,* ]]; then
    echo "control_rule: off" >> "$work/job.yaml"
  fi

  start=$(date +%s)
  set +e
  (cd "$work" && eqcheck --config job.yaml > run.log 2>&1)
  status=$?
  set -e
  seconds=$(( $(date +%s) - start ))
  case $status in
    0) verdict=equivalent ;;
    1) verdict=different ;;
    2) verdict=undecided ;;
    *) verdict="error (exit $status)" ;;
  esac
  reason=$(grep -o 'Verdict: .*' "$work/run.log" | tail -1 | cut -c1-200)
  echo "$name: $verdict, expected $expected, $seconds s ($change; $reason)" | tee -a "$summary"
  if [ "$verdict" != "$expected" ]; then
    failed=1
  fi
done

echo "summary in $summary"
exit $failed
