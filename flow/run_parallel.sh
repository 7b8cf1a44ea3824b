#!/usr/bin/env bash
set -u
jobs=$1
log_dir=$2
shift 2
mkdir -p "$log_dir"
rm -f "$log_dir"/*.out "$log_dir"/*.result "$log_dir/summary.txt"

# Each line of the input is one run. The command is run once for each, with {} replaced by the run.
run_one() {
  local index=${1%%$'\t'*} run=${1#*$'\t'} log status
  shift
  log=$log_dir/$(printf '%s' "$run" | tr -c 'A-Za-z0-9.,=-' '_').out
  "${@//\{\}/$run}" > "$log" 2>&1
  status=$?
  if [ $status -eq 0 ]; then
    echo "$run: pass" > "$log_dir/$index.result"
  else
    { echo "$run: FAIL (exit $status, see $log)"; grep -v '^make' "$log" | head -12 | sed 's/^/    /'; } \
      > "$log_dir/$index.result"
  fi
}
export -f run_one
export log_dir

mapfile -t runs < <(grep -v '^ *$')
[ "${#runs[@]}" -gt 0 ] || { echo "no runs"; exit 1; }
for index in "${!runs[@]}"; do
  printf '%s\t%s\n' "$index" "${runs[$index]}"
done | xargs -d '\n' -n 1 -P "$jobs" bash -c 'run_one "${@: -1}" "${@:1:$#-1}"' _ "$@"

# The lines are printed in the order of the list once every run has ended, because the bench
# makes run this script on a recursive recipe line, whose output make does not hold back.
# A run without its result counts as failed.
for index in "${!runs[@]}"; do
  cat "$log_dir/$index.result" 2> /dev/null || echo "${runs[$index]}: FAIL (no result)"
done > "$log_dir/summary.txt"
passed=$(grep -c '^[^ ].*: pass$' "$log_dir/summary.txt")
failed=$(( ${#runs[@]} - passed ))
echo "$passed passed, $failed failed" >> "$log_dir/summary.txt"
cat "$log_dir/summary.txt"
[ "$failed" -eq 0 ]
