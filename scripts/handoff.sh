#!/usr/bin/env bash
set -uo pipefail

fail() {
  echo "handoff: FAIL: $*" >&2
  [ -z "${work:-}" ] || rm -rf "$work"
  exit 1
}

cd "$(dirname "$0")/.." || fail "cannot enter the project root"
out=${1:-build/handoff}
top=${2:-prach_top}
partitions=${*:3}
[ -n "$partitions" ] || partitions="prach_slice prach_correlator"
flat_dir=${FLAT_DIR:-build/flat_timing}
corners="SS FF"
view_corners="SS TT FF"
modes="func shift"

# INPUTS
missing=""
need() {
  for file in "$@"; do
    [ -s "$file" ] || missing="$missing $file"
  done
}
need build/$top/${top}_assembled.gds build/$top/8_final.odb build/$top/8_final.v
need $flat_dir/clock_arrivals.rst $flat_dir/clock_arrivals.csv
for corner in $corners; do need $flat_dir/func.$corner.spef; done
for mode in $modes; do need constraints/$top.$mode.sdc; done
for level in $partitions; do
  need build/$level/8_final.odb build/$level/8_final.v build/$level/8_final.gds build/$level/views/$level.lef
  for corner in $view_corners; do need build/$level/views/${level}_$corner.lib; done
  for mode in $modes; do need constraints/$level.$mode.sdc; done
  need constraints/budgets/$level.tcl
  for corner in $view_corners; do need build/$level/views/$level.$corner.sdc; done
done

# SPEF OF EACH LEVEL
# One file a corner where the flow wrote them; otherwise the single extraction, which then
# stands for every corner.
declare -A spef
for level in $top $partitions; do
  for corner in $corners; do
    if [ -s build/$level/8_final.$corner.spef ]; then
      spef[$level.$corner]=build/$level/8_final.$corner.spef
    else
      need build/$level/8_final.spef
      spef[$level.$corner]=build/$level/8_final.spef
    fi
  done
done
[ -z "$missing" ] || fail "missing or empty input:$missing"

# BUILD ORDER
# Partitions are rebuilt while other work goes on, so every view must be at least as new as the
# database it was written from, and the flat results newer than every level's database.
older() {
  [ "$(stat -L -c %Y "$1")" -lt "$(stat -L -c %Y "$2")" ]
}
# A stage reruns when the content of its inputs changes, and a rerun that writes the same DEF
# leaves the GDS as it was: in release 1.1's clone the slice's GDS was older than a database that
# its finish stage had written again, with the same DEF. A GDS older than its database stands only
# while the GDS stage's stamp matches its inputs (that DEF and the streaming script) and the DEF is
# as new as the database.
gds_current() {
  [ -s build/$1/stamps/gds.sum ] && sha256sum --quiet --status -c build/$1/stamps/gds.sum && \
    ! older build/$1/8_final.def build/$1/8_final.odb
}
stale=""
for level in $partitions; do
  for file in build/$level/views/$level.lef build/$level/views/${level}_*.lib \
              $(for corner in $corners; do echo ${spef[$level.$corner]}; done); do
    older $file build/$level/8_final.odb && stale="$stale; $file is older than build/$level/8_final.odb"
  done
  older build/$level/8_final.gds build/$level/8_final.odb && ! gds_current $level && \
    stale="$stale; build/$level/8_final.gds is older than build/$level/8_final.odb, and its stamp or DEF does not match"
  older build/$top/${top}_assembled.gds build/$level/8_final.gds && \
    stale="$stale; build/$top/${top}_assembled.gds is older than build/$level/8_final.gds"
done
for level in $top $partitions; do
  for corner in $corners; do
    older $flat_dir/func.$corner.spef build/$level/8_final.odb && \
      stale="$stale; $flat_dir/func.$corner.spef is older than build/$level/8_final.odb"
  done
done
older build/$top/${top}_assembled.gds build/$top/8_final.odb && \
  stale="$stale; build/$top/${top}_assembled.gds is older than build/$top/8_final.odb"
for corner in $corners; do
  older ${spef[$top.$corner]} build/$top/8_final.odb && \
    stale="$stale; ${spef[$top.$corner]} is older than build/$top/8_final.odb"
  older $flat_dir/clock_arrivals.csv $flat_dir/func.$corner.spef && \
    stale="$stale; $flat_dir/clock_arrivals.csv is older than $flat_dir/func.$corner.spef"
done
[ -z "$stale" ] || fail "inputs out of order${stale}"

# The timing views were written from the functional SDC less its driving cell and load, so the SDC
# handed over must still be that one.
for level in $partitions; do
  for corner in $view_corners; do
    view_sdc=build/$level/views/$level.$corner.sdc
    grep -Ev '^[[:space:]]*(set_driving_cell|set_load)' constraints/$level.func.sdc | diff -q -B - $view_sdc >/dev/null || \
      fail "constraints/$level.func.sdc has changed since $view_sdc was written"
  done
done

# COPIES
# The folder is assembled beside its final place and moved in only when complete.
work=$out.partial
rm -rf "$work" || fail "cannot clear $work"
mkdir -p "$work" || fail "cannot create $work"
manifest=$work/MANIFEST.txt.body
: > "$manifest"
copied_spef=""

take() {
  local source=$1 target=$2
  mkdir -p "$(dirname "$work/$target")" || fail "cannot create the folder of $target"
  cp "$source" "$work/$target" || fail "cannot copy $source"
  local copy_sum source_sum
  copy_sum=$(sha256sum "$work/$target" | cut -d' ' -f1)
  source_sum=$(sha256sum "$source" | cut -d' ' -f1)
  [ "$copy_sum" = "$source_sum" ] || fail "$source changed while it was copied"
  printf '%s  %s  %s  %s\n' "$copy_sum" "$target" "$source" \
    "$(date -u -r "$source" '+%Y-%m-%d %H:%M:%S UTC')" >> "$manifest"
}

# TOP
take build/$top/${top}_assembled.gds $top/$top.gds
take build/$top/8_final.v $top/$top.v
for corner in $corners; do
  take ${spef[$top.$corner]} $top/$top.$corner.spef
  take $flat_dir/func.$corner.spef $top/$top.flat.$corner.spef
  [ ${spef[$top.$corner]} = build/$top/8_final.$corner.spef ] || copied_spef="$copied_spef $top"
done
for mode in $modes; do take constraints/$top.$mode.sdc $top/$top.$mode.sdc; done

# PARTITIONS
# Each SDC sources its budget as constraints/budgets/LEVEL.tcl from the working folder, so the
# budget is placed under that path inside the partition's folder.
for level in $partitions; do
  take build/$level/views/$level.lef $level/$level.lef
  for corner in $view_corners; do take build/$level/views/${level}_$corner.lib $level/${level}_$corner.lib; done
  take build/$level/8_final.v $level/$level.v
  for corner in $corners; do
    take ${spef[$level.$corner]} $level/$level.$corner.spef
    [ ${spef[$level.$corner]} = build/$level/8_final.$corner.spef ] || copied_spef="$copied_spef $level"
  done
  for mode in $modes; do take constraints/$level.$mode.sdc $level/$level.$mode.sdc; done
  grep -q "^source constraints/budgets/$level.tcl\$" constraints/$level.func.sdc || \
    fail "constraints/$level.func.sdc no longer sources constraints/budgets/$level.tcl"
  take constraints/budgets/$level.tcl $level/constraints/budgets/$level.tcl
done

# CLOCK ARRIVALS
take $flat_dir/clock_arrivals.rst clock_arrivals.rst
take $flat_dir/clock_arrivals.csv clock_arrivals.csv

# README
copied_spef=$(echo $copied_spef | tr ' ' '\n' | sort -u)
{
  echo "Mudskipper-PRACH hand-off views"
  echo
  echo "Made by scripts/handoff.sh on $(date -u '+%Y-%m-%d %H:%M UTC') from the build tree of this"
  echo "checkout (git $(git rev-parse --short HEAD 2>/dev/null || echo unknown)$(git diff --quiet HEAD 2>/dev/null || echo ', with local changes'))."
  echo "MANIFEST.txt gives every file's sha256, the build file it was copied from and that file's"
  echo "modification time."
  echo
  row() { printf '  %s\n      %s\n' "$1" "$2"; }
  echo "$top/"
  row $top.gds "assembled layout, partitions included"
  row $top.v "gate netlist of the top, partitions as instances"
  row "$top.SS.spef $top.FF.spef" "the top's own wires, for use with $top.v and the partition views"
  row "$top.flat.SS.spef $top.flat.FF.spef" "the whole block flat, for use with $top.v and the partition netlists"
  row "$top.func.sdc $top.shift.sdc" "constraints by mode"
  for level in $partitions; do
    echo
    echo "$level/"
    row $level.lef "abstract"
    row "${level}_SS.lib ${level}_TT.lib ${level}_FF.lib" "timing views, each written in a session with that corner alone"
    row $level.v "gate netlist"
    row "$level.SS.spef $level.FF.spef" "parasitics"
    row "$level.func.sdc $level.shift.sdc" "constraints by mode"
    row constraints/budgets/$level.tcl "port budgets and assumed clock latency at the clk pin"
  done
  echo
  echo "./"
  row "clock_arrivals.rst clock_arrivals.csv" "clock arrival at each partition instance and macro, flat extraction at SS and FF"
  echo
  echo "Parasitics"
  echo
  echo "ASAP7 has one RC set, so the flow extracts each level once."
  for level in $copied_spef; do
    echo "$level.SS.spef and $level.FF.spef are both copies of build/$level/8_final.spef."
  done
  if cmp -s $work/$top/$top.flat.SS.spef $work/$top/$top.flat.FF.spef; then
    echo "The flat files come from the SS and FF sessions of scripts/flat_timing.tcl, which join"
    echo "those single extractions, so the two are the same."
  else
    echo "The flat files come from the SS and FF sessions of scripts/flat_timing.tcl and differ."
  fi
  echo
  echo "Reading the SDC"
  echo
  echo "The SDC files are the project's own, unchanged. A partition's SDC sources"
  echo "constraints/budgets/LEVEL.tcl relative to the working folder, so it is read with the"
  echo "partition's folder here as the working folder. Every SDC also sources /opt/signoff/sdc.tcl"
  echo "for at_mean_arrival. A partition's SDC takes its clock latency for the corner named by the"
  echo "environment variable SIGNOFF_ROLE (slow, typical or fast for SS, TT or FF). On a routed"
  echo "design ::clock_tree_built is set to 1 first, so that the port budgets count from the"
  echo "propagated mean clock arrival. For example, in sta started in ${partitions%% *}/:"
  echo
  echo "  set ::env(SIGNOFF_ROLE) slow"
  echo "  set ::clock_tree_built 1"
  echo "  read_sdc ${partitions%% *}.func.sdc"
} > $work/README.txt || fail "cannot write README.txt"

# MANIFEST
{
  echo "sha256  file  copied from  modified"
  printf '%s  %s  %s  %s\n' "$(sha256sum $work/README.txt | cut -d' ' -f1)" README.txt "written by scripts/handoff.sh" -
  cat "$manifest"
} > $work/MANIFEST.txt || fail "cannot write MANIFEST.txt"
rm -f "$manifest"

rm -rf "$out" || fail "cannot remove the old $out"
mv "$work" "$out" || fail "cannot move $work to $out"
echo "handoff: $(($(wc -l < $out/MANIFEST.txt) - 1)) files in $out"
