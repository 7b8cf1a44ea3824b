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
work=${MUTANT_WORK:-$work}
rm -rf "$work"
mkdir -p "$work"

# Rows run side by side, each in its own tree. A top-level row builds two simulators, so
# that table runs one row at a time unless MUTANT_JOBS says otherwise.
if [[ "$table" == mutants/table.tsv ]]; then
  jobs=${MUTANT_JOBS:-4}
else
  jobs=${MUTANT_JOBS:-1}
fi

# ONE ROW
# Writes one line to $work/$id.result: caught, missed or unbuilt, then the message.
plant() {
  local id=$1 file=$2 operator=$3 check=$4
  local tree="$work/$id" start built status timing command
  mkdir -p "$tree"
  git ls-files -z | tar --null -T - -cf - | tar -xf - -C "$tree"
  python3 mutants/draw.py --table "$table" apply "$id" "$tree" > "$work/$id.apply.log" 2>&1 \
    || { echo "unbuilt $id: cannot be planted, see $work/$id.apply.log" > "$work/$id.result"; return; }

  # A top-level check builds both testbench binaries in the copy first, so that a fault that
  # does not compile is reported as such instead of as caught.
  start=$SECONDS
  if [[ "$check" == top-* ]] && ! make -C "$tree/tb/top" -j2 build > "$work/$id.build.log" 2>&1; then
    echo "unbuilt $id: does not build, see $work/$id.build.log" > "$work/$id.result"
    return
  fi
  built=$((SECONDS - start))

  case "$check" in
    unit-shifter) command=(make -C "$tree/tb/unit" run-deletion_shifter) ;;
    unit-walker)  command=(make -C "$tree/tb/unit" run-header_walker) ;;
    unit-match)   command=(make -C "$tree/tb/unit" run-locator_match) ;;
    unit-engine)  command=(make -C "$tree/tb/unit" run-csid_engine) ;;
    unit-statistics) command=(make -C "$tree/tb/regs" all BENCHES=statistics) ;;
    unit-stepper) command=(make -C "$tree/tb/regs" all BENCHES=delay_stepper) ;;
    unit-counter) command=(make -C "$tree/tb/counter" all) ;;
    unit-bridge)  command=(make -C "$tree/tb/regs" all BENCHES=reg_bridge) ;;
    pipe-*)       command=(make -C "$tree/tb/pipe" all CASES="${check#pipe-}" DIRECTED_RUNS=) ;;
    "piperun "*)  command=(make -C "$tree/tb/pipe" single RUN="pipe ${check#piperun }") ;;
    pins)         command=(make -C "$tree" pins) ;;
    crossings)    command=(make -C "$tree" crossings-selftest) ;;
    top-*)        command=(make -C "$tree/tb/top" -j2 scenario SCENARIO="${check#top-}") ;;
    *) echo "unbuilt $id: unknown check $check" > "$work/$id.result"; return ;;
  esac

  start=$SECONDS
  status=0
  "${command[@]}" > "$work/$id.log" 2>&1 || status=$?
  timing="$((SECONDS - start)) s"
  [[ "$check" == top-* ]] && timing="build $built s, scenario $timing"
  if [[ $status -eq 0 ]]; then
    echo "missed $id: NOT CAUGHT by $check ($operator in $file), $timing" > "$work/$id.result"
  else
    echo "caught $id: caught by $check, $timing" > "$work/$id.result"
  fi
}

# ALL ROWS
ids=()
while IFS=$'\t' read -r id file occurrence operator check anchor; do
  [[ "$id" == "id" || -z "$id" || "$id" == \#* ]] && continue
  ids+=("$id")
  if cut -f1 mutants/equivalent.tsv | grep -qx "$id"; then
    echo "equivalent $id: equivalent, listed in mutants/equivalent.tsv" > "$work/$id.result"
    continue
  fi
  while (( $(jobs -rp | wc -l) >= jobs )); do
    wait -n || true
  done
  plant "$id" "$file" "$operator" "$check" &
done < "$table"
wait

# TALLY
caught=0
missed=0
unbuilt=0
for id in "${ids[@]}"; do
  if [[ ! -f "$work/$id.result" ]]; then
    echo "$id: no result"
    unbuilt=$((unbuilt + 1))
    continue
  fi
  read -r outcome message < "$work/$id.result"
  echo "$message"
  case "$outcome" in
    caught) caught=$((caught + 1)) ;;
    missed) missed=$((missed + 1)) ;;
    equivalent) ;;
    *) unbuilt=$((unbuilt + 1)) ;;
  esac
done

echo "mutants: $caught caught, $missed not caught, $unbuilt not built"
test "$caught" -ge 3
test "$missed" -eq 0
test "$unbuilt" -eq 0
