#!/bin/bash
# ============================================================================
# eco_spares_rounds.sh
# Route, import and check rounds of the spare-cell ECO
# ============================================================================

set -euo pipefail

rounds=${ECO_ROUTE_ROUNDS:-4}
: > "$BUILD_DIR/eco_blockages.txt"
: > "$BUILD_DIR/eco_neighbours.txt"

# A marker between a new route and a held net makes that net a neighbour,
# routed with the edited nets in the next round. A marker on edited nets
# alone is blocked in the next round.
for round in $(seq 1 "$rounds"); do
  $ECO_PYTHON flow/eco_spares_route.py
  $ECO_PYTHON flow/eco_spares_wires.py
  cp "$BUILD_DIR/eco_markers.txt" "$BUILD_DIR/eco_markers_round$round.txt"
  if [ ! -s "$BUILD_DIR/eco_markers.txt" ]; then
    echo "eco_spares_rounds: round $round left no marker on a routed net," \
      "$(wc -l < "$BUILD_DIR/eco_neighbours.txt") neighbours routed"
    exit 0
  fi
  echo "eco_spares_rounds: round $round left $(wc -l < "$BUILD_DIR/eco_markers.txt") markers"
  while read -r layer x1 y1 x2 y2 kind nets; do
    held=""
    for net in $nets; do
      grep -qxF "$net" "$BUILD_DIR/eco_nets.txt" || held="$held $net"
    done
    if [ -n "$held" ]; then
      printf '%s\n' $held >> "$BUILD_DIR/eco_neighbours.txt"
    else
      echo "$layer $x1 $y1 $x2 $y2" >> "$BUILD_DIR/eco_blockages.txt"
    fi
  done < "$BUILD_DIR/eco_markers.txt"
  sort -u -o "$BUILD_DIR/eco_neighbours.txt" "$BUILD_DIR/eco_neighbours.txt"
done

echo "eco_spares_rounds: markers remain after $rounds rounds"
exit 1
