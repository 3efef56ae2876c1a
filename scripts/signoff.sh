#!/bin/bash
# Runs the signoff command on every level, partitions first, then the project's own checks.
set -u

cd "$(dirname "$0")/.."
mkdir -p build/signoff_logs
failed=""

for level in ${SIGNOFF_LEVELS:-prach_slice prach_correlator prach_top}; do
  echo "signoff: $level"
  signoff run signoff/$level.toml ${SIGNOFF_ARGS:-} > build/signoff_logs/$level.log 2>&1
  status=$?
  tail -n 1 build/signoff_logs/$level.log
  [ "$status" -eq 0 ] || failed="$failed $level"
done

echo "signoff: project checks"
make -k project-checks > build/signoff_logs/project.log 2>&1
status=$?
grep -E "PASS|FAIL" build/signoff_logs/project.log | head -60
[ "$status" -eq 0 ] || failed="$failed project-checks"

if [ -n "$failed" ]; then
  echo "signoff: failed:$failed, logs in build/signoff_logs"
  exit 1
fi
echo "signoff: no level failed (each verdict above; OPEN stands on pending rows) and every project check passed"
