#!/usr/bin/env bash
# Fails if the withdrawn fakeram_256x128 is in a library list of the flow or a built netlist.
# Extra words go to make, so a list can be overridden: check_memory_list.sh MACRO_LIBS=...
set -euo pipefail
cd "$(dirname "$0")/.."

withdrawn=fakeram_256x128
in_use=(fakeram_256x64 fakeram7_64x28)
failed=0

# Library and LEF lists as make resolves them
lists=$(make --no-print-directory -s print-memory-lists "$@")
while read -r name files; do
  for file in $files; do
    if [[ $(basename "$file") == "$withdrawn".* ]]; then
      echo "FAIL: $name loads $file"
      failed=1
    fi
  done
  if [[ $name == MACRO_* ]]; then
    for macro in "${in_use[@]}"; do
      if ! grep -qE "(^| )[^ ]*/$macro\.(lib|lef)( |$)" <<< "$files"; then
        echo "FAIL: $name lacks $macro"
        failed=1
      fi
    done
    count=$(wc -w <<< "$files")
    if (( count != ${#in_use[@]} )); then
      echo "FAIL: $name holds $count files, ${#in_use[@]} expected: $files"
      failed=1
    fi
  fi
done <<< "$lists"

# Netlists and layouts under build/
netlists=0
while IFS= read -r -d '' file; do
  netlists=$((netlists + 1))
  if grep -qw "$withdrawn" "$file"; then
    echo "FAIL: $file names $withdrawn"
    failed=1
  fi
done < <(find -L build/ \( -name '*.v' -o -name '*.def' \) -type f -print0 2>/dev/null)

echo "memory list: $(wc -l <<< "$lists") lists and $netlists netlists checked"
if (( failed )); then
  echo "memory list: FAIL"
  exit 1
fi
echo "memory list: PASS"
