#!/bin/bash
# Plant each fault of a table (mutants/table.tsv unless another is named) in its own copy of
# the tree and run the check that must catch it. A fault that its check does not catch fails
# the run.
set -euo pipefail
cd "$(dirname "$0")/.."

table=${1:-mutants/table.tsv}
test -f "$table" || { echo "mutants: no table $table"; exit 2; }

work=build/mutants
if [[ "$table" != mutants/table.tsv ]]; then
  work=build/mutants_$(basename "$table" .tsv)
fi
rm -rf "$work"
mkdir -p "$work"

caught=0
missed=0
unbuilt=0
while IFS=$'\t' read -r id file occurrence operator check anchor; do
  [[ "$id" == "id" || -z "$id" || "$id" == \#* ]] && continue
  if cut -f1 mutants/equivalent.tsv | grep -qx "$id"; then
    echo "$id: equivalent, listed in mutants/equivalent.tsv"
    continue
  fi
  tree="$work/$id"
  mkdir -p "$tree"
  git ls-files -z | tar --null -T - -cf - | tar -xf - -C "$tree"
  python3 mutants/draw.py --table "$table" apply "$id" "$tree"

  # A top-level check builds both testbench binaries in the copy first, so that a fault that
  # does not compile is reported as such instead of as caught.
  start=$SECONDS
  if [[ "$check" == top-* ]] && ! make -C "$tree/tb/top" -j2 build > "$work/$id.build.log" 2>&1; then
    echo "$id: does not build, see $work/$id.build.log"
    unbuilt=$((unbuilt + 1))
    continue
  fi
  built=$((SECONDS - start))

  case "$check" in
    unit-shifter) command=(make -C "$tree/tb/unit" run-deletion_shifter) ;;
    unit-walker)  command=(make -C "$tree/tb/unit" run-header_walker) ;;
    unit-match)   command=(make -C "$tree/tb/unit" run-locator_match) ;;
    unit-engine)  command=(make -C "$tree/tb/unit" run-csid_engine) ;;
    unit-statistics) command=(make -C "$tree/tb/regs" all UNIT_TESTS= BENCHES=statistics) ;;
    pins)         command=(make -C "$tree" pins) ;;
    crossings)    command=(make -C "$tree" crossings-selftest) ;;
    top-*)        command=(make -C "$tree/tb/top" -j2 scenario SCENARIO="${check#top-}") ;;
    *) echo "$id: unknown check $check"; exit 2 ;;
  esac

  start=$SECONDS
  status=0
  "${command[@]}" > "$work/$id.log" 2>&1 || status=$?
  timing="$((SECONDS - start)) s"
  [[ "$check" == top-* ]] && timing="build $built s, scenario $timing"
  if [[ $status -eq 0 ]]; then
    echo "$id: NOT CAUGHT by $check ($operator in $file), $timing"
    missed=$((missed + 1))
  else
    echo "$id: caught by $check, $timing"
    caught=$((caught + 1))
  fi
done < "$table"

echo "mutants: $caught caught, $missed not caught, $unbuilt not built"
test "$caught" -ge 3
test "$missed" -eq 0
test "$unbuilt" -eq 0
