#!/usr/bin/env bash
set -u
simulator=$1
log_dir=$2
mkdir -p "$log_dir"
rm -f "$log_dir"/*.log

run_one() {
  name=$1
  shift
  binary=$simulator
  case ${1:-} in
    @*) binary=${1#@}; shift ;;
  esac
  timeout "${WALL_LIMIT:-1800}" "$binary" "$@" > "$log_dir/$name.log" 2>&1
  status=$?
  # A run that ends without its RESULT line counts as failed.
  if grep -q "^RESULT .* PASS$" "$log_dir/$name.log" && [ $status -eq 0 ]; then
    echo "PASS $name"
  else
    echo "FAIL $name (exit $status, see $log_dir/$name.log)"
    grep -m 5 "^ERROR\|^RESULT\|%Error" "$log_dir/$name.log" | sed 's/^/    /'
  fi
}
export -f run_one
export simulator log_dir WALL_LIMIT

grep -v '^ *$' | xargs -P "${SIM_JOBS:-2}" -L 1 bash -c 'run_one "$@"' _ | tee "$log_dir/summary.txt"

passed=$(grep -c '^PASS' "$log_dir/summary.txt")
failed=$(grep -c '^FAIL' "$log_dir/summary.txt")
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
