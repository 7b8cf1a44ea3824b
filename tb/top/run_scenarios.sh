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
  # Every flop without an initial value starts at a random value, drawn from the
  # run's own seed. RAND_RESET=0 starts them at zero.
  random=()
  if [ "${RAND_RESET:-1}" = 1 ]; then
    seed=1
    for argument in "$@"; do
      case $argument in +seed=*) seed=${argument#+seed=} ;; esac
    done
    random=(+verilator+rand+reset+2 +verilator+seed+"$seed")
  fi
  timeout "${WALL_LIMIT:-1800}" "$binary" "${random[@]}" "$@" > "$log_dir/$name.log" 2>&1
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
export simulator log_dir WALL_LIMIT RAND_RESET

# Runs that carry a time limit of their own are the long ones, so they start first.
runs=$(grep -v '^ *$' | awk '/\+limit_us=/ { print; next } { rest[n++] = $0 } END { for (i = 0; i < n; i++) print rest[i] }')
total=$(printf '%s\n' "$runs" | grep -c .)
[ "$total" -gt 0 ] || { echo "no runs"; exit 1; }
printf '%s\n' "$runs" | xargs -r -P "${SIM_JOBS:-2}" -L 1 bash -c 'run_one "$@"' _ | tee "$log_dir/summary.txt"

# A run without its PASS line counts as failed.
passed=$(grep -c '^PASS' "$log_dir/summary.txt")
failed=$((total - passed))
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
