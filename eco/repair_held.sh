#!/bin/bash
# Checks the changed nets after the held route and mends those that break a
# rule against held wires, which the router did not see: each round gives
# the router every changed net with its wire kept, so that it sees them all
# as plain nets and mends those that break a rule, and the held shapes near
# every marker so far grown; then it checks again. Writes 8_eco_repaired.odb, or fails with
# markers left after the last round.
set -eu
rounds=${ECO_ROUNDS:-4}
route="openroad -python -threads $FLOW_THREADS -no_init -exit eco/route_held.py"
check="openroad -python -threads $FLOW_THREADS -no_init -exit eco/check_held.py"
logs=$BUILD_DIR/logs
input=8_eco_routed.odb
: > "$BUILD_DIR/eco_grow.txt"
rm -f "$BUILD_DIR"/8_eco_round*.odb "$BUILD_DIR"/eco_markers_*.txt "$BUILD_DIR"/eco_boxes_*.txt
for round in $(seq 1 $((rounds + 1))); do
  echo "repair held: check $round on $input"
  ECO_INPUT=$input ECO_CHECKED=eco_touched.txt ECO_MARKERS=eco_markers_$round.txt ECO_BOXES=eco_boxes_$round.txt \
    ECO_REPORT=eco_check_$round.rpt $check > "$logs/8_eco_check_$round.log" 2>&1 \
    || { tail -5 "$logs/8_eco_check_$round.log"; exit 1; }
  grep "^check held:" "$logs/8_eco_check_$round.log"
  if [ ! -s "$BUILD_DIR/eco_markers_$round.txt" ]; then
    cp "$BUILD_DIR/$input" "$BUILD_DIR/8_eco_repaired.odb"
    echo "repair held: clean after $((round - 1)) rounds"
    exit 0
  fi
  if [ "$round" -gt "$rounds" ]; then
    echo "repair held: markers left after $rounds rounds"
    exit 1
  fi
  cat "$BUILD_DIR/eco_boxes_$round.txt" >> "$BUILD_DIR/eco_grow.txt"
  ECO_INPUT=$input ECO_NETS=eco_touched.txt ECO_KEEP=1 ECO_GROW=eco_grow.txt ECO_OUTPUT=8_eco_round$round.odb \
    $route > "$logs/8_eco_round$round.log" 2>&1 || { tail -5 "$logs/8_eco_round$round.log"; exit 1; }
  grep "^route held:" "$logs/8_eco_round$round.log"
  input=8_eco_round$round.odb
done
