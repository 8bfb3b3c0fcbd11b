#!/bin/bash
# Rainstorm-BSC ECO stage
# Lists the clock drivers that are slow at TT (flow/eco_clock_drivers.tcl), then runs
# flow/eco.tcl on the routed database. When detailed routing stops on a pin that has no
# access point (DRT-1231), the pin is added to $REPORT_DIR/eco_reroute_pins.txt and the stage
# runs again from the same database, so that eco.tcl also removes the wires of that pin's net and
# of its neighbours' nets before routing. The list starts with the pins of flow/eco_known_pins.txt. Any other failure, or more than ECO_ROUTE_ATTEMPTS runs,
# fails the stage.
set -u -o pipefail

# Clock drivers that are slow at TT, from a session with that corner alone
export CLOCK_DRIVERS=$REPORT_DIR/eco_clock_drivers.txt
if ! openroad -no_init -exit -threads "$ROUTE_THREADS" "$FLOW_DIR/eco_clock_drivers.tcl" \
     > "$REPORT_DIR/eco_clock_drivers.log" 2>&1; then
  cat "$REPORT_DIR/eco_clock_drivers.log"
  echo "eco.sh: the clock-driver session failed" >&2
  exit 1
fi
grep '^eco_clock_drivers:' "$REPORT_DIR/eco_clock_drivers.log"

pins=$REPORT_DIR/eco_reroute_pins.txt
# Pins found without an access point in earlier runs start the list (flow/eco_known_pins.txt).
grep -v '^#' "$FLOW_DIR/eco_known_pins.txt" | sed '/^[[:space:]]*$/d' > "$pins"
export ECO_REROUTE_PINS=$pins
attempt=1
while true; do
  log=$REPORT_DIR/eco_attempt_$attempt.log
  export ECO_LOG=$log
  echo "eco.sh: attempt $attempt of $ECO_ROUTE_ATTEMPTS, pins to route again: $(wc -l < "$pins")"
  status=0
  openroad -no_init -exit -threads "$ROUTE_THREADS" "$FLOW_DIR/eco.tcl" > "$log" 2>&1 || status=$?
  cat "$log"
  if [ "$status" -eq 0 ] && grep -q '^eco: wrote ' "$log"; then
    echo "eco.sh: done in attempt $attempt"
    exit 0
  fi
  pin=$(sed -n 's/.*\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$log" | head -n 1)
  if [ -z "$pin" ]; then
    echo "eco.sh: attempt $attempt failed (exit $status) with no pin to route again" >&2
    exit 1
  fi
  if [ "$attempt" -ge "$ECO_ROUTE_ATTEMPTS" ]; then
    echo "eco.sh: attempt $attempt stopped on $pin, and no attempts are left" >&2
    exit 1
  fi
  echo "eco.sh: attempt $attempt stopped on $pin, which is routed again in the next attempt"
  echo "$pin" >> "$pins"
  attempt=$((attempt + 1))
done
