#!/usr/bin/env bash
# Loads each hand-off SDC in a fresh timing session with the hand-off folder and
# the kit's libraries only, and compares its worst setup and hold slack with the
# sign-off SDC's on the finished layout, as the writer recorded them in
# BUILD_DIR/LEVEL/handoff_sdc/*.ref, within 1 ps.
#   check_handoff_sdc.sh HANDOFF_DIR BUILD_DIR
# The kit's libraries come from SLOW_LIBS, FAST_LIBS and MACRO_LIBS.
set -euo pipefail
cd "$(dirname "$0")/.."

handoff=$(realpath "$1")
build=$(realpath "$2")
tolerance=1.0
: "${SLOW_LIBS:?}" "${FAST_LIBS:?}" "${MACRO_LIBS:?}"
timing_run=${STA_RUN:-sta -no_init -no_splash -exit}
script=$(realpath scripts/handoff_timing.tcl)
# Session logs stay in the build folder; each session runs in an empty folder
logs=$build/handoff_check
rm -rf "$logs"
mkdir -p "$logs"
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failed=0
checked=0

fail() {
  echo "FAIL: $*"
  failed=1
}

# Runs one session in an empty folder and prints "setup hold", or nothing
session() {
  local log=$1 libs=$2 block_libs=$3 netlist=$4 design=$5 spef=$6 sdc=$7
  if ! (cd "$work" && CORNER_LIBS="$libs" BLOCK_LIBS="$block_libs" NETLIST=$netlist DESIGN=$design \
        SPEF=$spef SDC=$sdc timeout 900 $timing_run "$script") > "$log" 2>&1; then
    echo "the timing session failed, see $log" >&2
    return 1
  fi
  # The kit's own libraries warn about their tables; any other message counts
  if grep -E '^(Error|\[ERROR)|Warning|WARNING' "$log" | grep -vE '\.lib(\.gz)? line [0-9]+,' > "$log.messages"; then
    echo "messages while loading:" >&2
    head -5 "$log.messages" | sed 's/^/  /' >&2
    return 1
  fi
  sed -nE 's/^handoff timing: setup (\S+) hold (\S+)$/\1 \2/p' "$log"
}

within() {
  awk -v a="$1" -v b="$2" -v t="$tolerance" 'BEGIN { d = a - b; if (d < 0) d = -d; exit !(d <= t) }'
}

for design in sbe_tile sbe_engine; do
  folder=$handoff/$design
  for mode in func shift; do
    for corner in slow fast; do
      sdc=$folder/${design}_${mode}_$corner.sdc
      reference=$build/$design/handoff_sdc/${design}_${mode}_$corner.ref
      name="$design $mode $corner"
      if [[ ! -f $sdc ]]; then fail "$sdc is missing"; continue; fi
      routed_setup=$(sed -nE 's/^setup (\S+)$/\1/p' "$reference" 2>/dev/null || true)
      routed_hold=$(sed -nE 's/^hold (\S+)$/\1/p' "$reference" 2>/dev/null || true)
      if [[ -z $routed_setup || -z $routed_hold ]]; then fail "$name: no routed slacks in $reference"; continue; fi

      # Nothing may be sourced or read from outside the folder
      if grep -nE '^[[:space:]]*(source|read_|load|package)\b|\[[[:space:]]*(source|open|exec|file)\b|/opt/|\$::env|\$env' "$sdc" \
          > "$logs/outside"; then
        fail "$sdc reaches outside the hand-off folder:"
        head -5 "$logs/outside" | sed 's/^/  /'
        continue
      fi

      if [[ $corner == slow ]]; then libs="$SLOW_LIBS $MACRO_LIBS"; else libs="$FAST_LIBS $MACRO_LIBS"; fi
      block_libs=""
      [[ $design == sbe_engine ]] && block_libs=sbe_tile_$corner.lib

      handed=$(session "$logs/${design}_${mode}_${corner}.log" "$libs" \
        "${block_libs:+$handoff/sbe_tile/$block_libs}" "$folder/$design.v" "$design" \
        "$folder/${design}_$corner.spef" "$sdc") || true
      if [[ -z $handed ]]; then fail "$name: no slack with the hand-off SDC"; continue; fi

      read -r setup hold <<< "$handed"
      checked=$((checked + 1))
      line=$(printf '%-10s %-5s %-4s  setup %9.3f (routed %9.3f)  hold %8.3f (routed %8.3f) ps' \
        "$design" "$mode" "$corner" "$setup" "$routed_setup" "$hold" "$routed_hold")
      if within "$setup" "$routed_setup" && within "$hold" "$routed_hold"; then
        echo "ok    $line"
      else
        fail "$line, more than $tolerance ps apart"
      fi
    done
  done
done

echo "hand-off sdc: $checked of 8 compared"
if (( failed || checked != 8 )); then
  echo "hand-off sdc: FAIL"
  exit 1
fi
echo "hand-off sdc: PASS"
