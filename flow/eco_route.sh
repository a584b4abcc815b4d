#!/bin/sh
# usage: flow/eco_route.sh LOG COMMAND...
# Runs a routing step of flow/eco_slew.tcl with UNROUTE_PINS naming a file of pins. Detailed routing on the routed
# database can stop with DRT-1231 ("does not have access point") on a pin whose net it reroutes, although pin
# access gives that pin access points; with the net's wires removed, the same routing goes through. Each attempt
# adds the pins of that error to the file, and the step runs again from its input database, three times at most.
set -u
log=$1
shift
pins=${log%.log}_pins.txt
: > "$pins"
attempt=1
while :; do
  UNROUTE_PINS=$pins "$@" > "$log" 2>&1 && exit 0
  grep -o 'DRT-1231\] Pin [^ ]* does not have access point' "$log" | cut -d' ' -f3 > "$pins.new"
  if [ ! -s "$pins.new" ] || [ $attempt -ge 3 ]; then
    rm -f "$pins.new"
    tail -n 5 "$log"
    exit 1
  fi
  cp "$log" "${log%.log}_attempt$attempt.log"
  echo "eco route: attempt $attempt stopped on DRT-1231 at $(wc -l < "$pins.new") pins, whose nets lose their wires"
  cat "$pins.new" >> "$pins"
  rm -f "$pins.new"
  attempt=$((attempt + 1))
done
