#!/bin/bash
# Runs every landing check in turn and ends with a count of passed and failed steps.
set -u

cd "$(dirname "$0")/.."
mkdir -p build/ci
checks="${CI_SIGNOFF:-lock,design,bench,coverage,mutants}"
passed=0
failed=0
failures=""

record() {
  local name=$1 status=$2 log=$3 start=$4
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "PASS  $name  $(( $(date +%s) - start )) s"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "FAIL  $name  $(( $(date +%s) - start )) s, log in $log"
    tail -n 15 "$log" | sed 's/^/      /'
  fi
}

step() {
  local name=$1
  shift
  local start=$(date +%s)
  "$@" > build/ci/$name.log 2>&1
  record "$name" $? build/ci/$name.log "$start"
}

# REFERENCE MODEL
step model make model

# FUNCTION AT EVERY LEVEL
# The three levels share one bench and run side by side.
levels="prach_slice prach_correlator prach_top"
start=$(date +%s)
for level in $levels; do
  signoff run signoff/$level.toml --only "$checks" > build/ci/signoff_$level.log 2>&1 &
  eval "pid_$level=$!"
done
for level in $levels; do
  eval "pid=\$pid_$level"
  wait "$pid"
  record "signoff_$level" $? build/ci/signoff_$level.log "$start"
done

# FOUR-STATE RESET CHECK
step xcheck make xcheck

# BENCH RUNS BEYOND SIGN-OFF
step bench_extra make bench-extra
step bench_extra_test make bench-extra-test
step bench_lanes6 make bench-lanes6
step shares_test make shares-test

# SLICE FLOW THROUGH PLACEMENT
step flow_slice make ci-flow
step route_mend_test make route-mend-test

# EARLY SIGN-OFF OF EVERY LEVEL
step early_prach_slice signoff run signoff/prach_slice.toml --early build/prach_slice/5_place.odb
step synth_correlator make synth-prach_correlator
step early_prach_correlator signoff run signoff/prach_correlator.toml --early build/prach_correlator/1_synth.v
step synth_top make synth-prach_top
step early_prach_top signoff run signoff/prach_top.toml --early build/prach_top/1_synth.v

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ] || { echo "failed:$failures"; exit 1; }
