#!/usr/bin/env bash
# Runs the top's bench on a copy of the RTL at another LANES, with cases that the model makes at that LANES.
set -uo pipefail

fail() {
  echo "bench-lanes: FAIL: $*" >&2
  exit 1
}

cd "$(dirname "$0")/.." || fail "cannot enter the project root"
lanes=${BENCH_LANES:-6}
out=${BENCH_LANES_DIR:-build/bench_lanes$lanes}
sources=${BENCH_LANES_RTL:-rtl}
mkdir -p "$out" || fail "cannot create $out"
out=$(cd "$out" && pwd)

# RUNS
# workload is the control that the copy builds and runs at this LANES at all.
if [ $# -gt 0 ]; then
  runs=("$@")
else
  runs=("+test=workload +bus=hold" "+test=early_close" "+test=arm_close" "+test=write_close" "+test=lone_close"
        "+test=open_stream" "+test=close_stream")
fi
names=()
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed -n 's/.*+test=\([A-Za-z0-9_]*\).*/\1/p')
  [ -n "$name" ] || fail "run '$run' names no case"
  [[ " ${names[*]} " == *" $name "* ]] || names+=("$name")
done

# PROJECT COPY
# The copy holds what scripts/bench_extra.sh reads, with LANES changed in the package. Committed
# cases are made at the package's LANES, so the copy gets its own.
copy=$out/project
rm -rf "$copy"
mkdir -p "$copy/scripts" "$copy/tests/cases" || fail "cannot create $copy"
[ -f "$sources/prach_pkg.sv" ] || fail "no prach_pkg.sv in $sources"
cp -r "$sources" "$copy/rtl" && cp -r tb designs "$copy/" || fail "cannot copy $sources, tb and designs"
cp scripts/bench_extra.sh "$copy/scripts/" || fail "cannot copy scripts/bench_extra.sh"
package=$copy/rtl/prach_pkg.sv
sed -i "s/^\(  localparam int LANES = \)[0-9]*;/\1$lanes;/" "$package"
grep -q "^  localparam int LANES = $lanes;" "$package" || fail "LANES = $lanes was not set in $package"

# CASES AND MODEL
only=()
for name in "${names[@]}"; do
  only+=(--only "$name")
done
echo "bench-lanes: making ${names[*]} at LANES = $lanes"
PRACH_PACKAGE=$package OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1 PYTHONDONTWRITEBYTECODE=1 \
  python3 model/make_cases.py "${only[@]}" --out "$copy/tests/cases" --manifest > "$out/cases.log" 2>&1 \
  || fail "the model made no cases at LANES = $lanes; see $out/cases.log"
echo "bench-lanes: model checks at LANES = $lanes"
PRACH_PACKAGE=$package OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1 PYTHONDONTWRITEBYTECODE=1 \
  python3 model/check_model.py --cases "$copy/tests/cases" > "$out/model.log" 2>&1 \
  || fail "the model's checks failed at LANES = $lanes; see $out/model.log"

# BENCH
BENCH_EXTRA_DIR=$out/bench "$copy/scripts/bench_extra.sh" "${runs[@]}" 2>&1 | sed "s/^bench-extra/bench-lanes $lanes/"
[ "${PIPESTATUS[0]}" -eq 0 ] || fail "runs at LANES = $lanes failed; logs in $out/bench"
echo "bench-lanes: PASS at LANES = $lanes"
