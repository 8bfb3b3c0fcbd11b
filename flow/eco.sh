#!/bin/bash
# Rainstorm-BSC ECO stage
set -u -o pipefail

# List the clock drivers that are slow at TT
export CLOCK_DRIVERS=$REPORT_DIR/eco_clock_drivers.txt
if ! openroad -no_init -exit -threads "$ROUTE_THREADS" "$FLOW_DIR/eco_clock_drivers.tcl" \
     > "$REPORT_DIR/eco_clock_drivers.log" 2>&1; then
  cat "$REPORT_DIR/eco_clock_drivers.log"
  echo "eco.sh: the clock-driver session failed" >&2
  exit 1
fi
grep '^eco_clock_drivers:' "$REPORT_DIR/eco_clock_drivers.log"

# Start the list of pins without access
pins=$REPORT_DIR/eco_reroute_pins.txt
grep -v '^#' "$FLOW_DIR/eco_known_pins.txt" | sed '/^[[:space:]]*$/d' > "$pins"
export ECO_REROUTE_PINS=$pins

# Run the rounds
# Each round changes the cells, routes the nets that it touched, and extracts the result, which
# the next round starts from. A round that finds nothing to change ends the stage.
routed_db=$INPUT_DB
routed_spef=$SPEF
last=0
for round in $(seq 1 "$ECO_ROUNDS"); do
  export ECO_ROUND=$round INPUT_DB=$routed_db SPEF=$routed_spef
  export PLACED_DB=$REPORT_DIR/eco_${round}_placed.odb
  log=$REPORT_DIR/eco_${round}.log
  echo "eco.sh: round $round of $ECO_ROUNDS from $(basename "$routed_db")"
  # Show the session's progress without the SPEF warnings on split nets.
  if ! openroad -no_init -exit -threads "$ROUTE_THREADS" "$FLOW_DIR/eco.tcl" 2>&1 | tee "$log" \
       | grep --line-buffered -v 'STA-1651'; then
    echo "eco.sh: round $round failed before routing" >&2
    exit 1
  fi
  if grep -q '^eco: round .* changes nothing' "$log"; then
    break
  fi

  # Route, and route again when the router stops on a pin without an access point
  export ROUTED_DB=$REPORT_DIR/eco_${round}_routed.odb
  export ROUTED_SPEF=$REPORT_DIR/eco_${round}.spef
  attempt=1
  while true; do
    log=$REPORT_DIR/eco_${round}_route_$attempt.log
    echo "eco.sh: round $round, routing attempt $attempt of $ECO_ROUTE_ATTEMPTS, pins to clear: $(wc -l < "$pins")"
    status=0
    openroad -no_init -exit -threads "$ROUTE_THREADS" "$FLOW_DIR/eco_route.tcl" 2>&1 | tee "$log" \
      | grep --line-buffered -v 'STA-1651' || status=$?
    if [ "$status" -eq 0 ] && grep -q '^eco_routed_' "$log"; then
      break
    fi
    pin=$(sed -n 's/.*\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$log" | head -n 1)
    if [ -z "$pin" ]; then
      echo "eco.sh: routing failed (exit $status) with no pin to clear" >&2
      exit 1
    fi
    if [ "$attempt" -ge "$ECO_ROUTE_ATTEMPTS" ]; then
      echo "eco.sh: routing stopped on $pin, and no attempts are left" >&2
      exit 1
    fi
    echo "eco.sh: routing stopped on $pin, whose net is cleared in the next attempt"
    echo "$pin" >> "$pins"
    attempt=$((attempt + 1))
  done
  routed_db=$ROUTED_DB
  routed_spef=$ROUTED_SPEF
  last=$round
done

cp "$routed_db" "$OUTPUT_DB"
cp "$routed_spef" "$REPORT_DIR/eco_after.spef"

# Report the plan against the routed result
# The first round's plan is set against the wires of the last routing, extracted.
echo "eco.sh: $last rounds routed"
if [ "$last" -eq 0 ]; then
  echo "eco.sh: wrote $OUTPUT_DB unchanged"
  exit 0
fi
grep -h '^eco_planned_1:' "$REPORT_DIR/eco_1.log" | sed 's/^eco_planned_1:/eco_planned:/'
grep -h "^eco_routed_$last:" "$REPORT_DIR"/eco_"$last"_route_*.log | tail -n 3 | sed "s/^eco_routed_$last:/eco_after:/"
echo "eco.sh: wrote $OUTPUT_DB"
