#!/bin/bash
# ----------------------------------------------------------------------
# eco_route.sh
# ECO detailed route, repeated past pins without access
# ----------------------------------------------------------------------
# Usage: flow/eco_route.sh LOG_DIR TAG, from the project's root, with
# MME_BUILD and MME_ECO_OUTPUT set as for flow/eco_route.tcl.

set -u
logs=$1
tag=$2
reroute=$MME_BUILD/${tag}_reroute.txt
mkdir -p "$logs"
: > "$reroute"

# The router can stop with DRT-1231 on a pin of a net that kept its
# wires. That net then loses its wires as well, and the route starts
# again from the repaired database.
for attempt in 1 2 3; do
  log=$logs/$tag.log
  echo "openroad flow/eco_route.tcl > $log (attempt $attempt)"
  if MME_ECO_REROUTE=$reroute /usr/bin/time -f "%e s elapsed, %M kB peak" -o "$logs/$tag.time" \
       openroad -no_init -exit flow/eco_route.tcl > "$log" 2>&1; then
    cat "$logs/$tag.time"
    exit 0
  fi
  pins=$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$log")
  if [ -z "$pins" ]; then
    tail -n 40 "$log"
    exit 1
  fi
  mv "$log" "$logs/${tag}_attempt$attempt.log"
  echo "$pins" >> "$reroute"
  echo "DRT-1231 on $pins: routing again with its net's wires removed"
done
echo "the ECO route stopped on pins without access in three attempts"
exit 1
