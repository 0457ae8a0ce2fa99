#!/bin/sh
# Route the ECO's nets; where the router stops on a pin without an access point (DRT-1231), release that pin's
# net as well and route again
set -u

results=$1
logs=$2
shift 2
tries=5
rm -f "$results/eco_released_pins.txt"
for try in $(seq 1 $tries); do
  log_stem=6_0_eco_route_$try
  "$@" run RUN_SCRIPT=eco/sticky_lanes/eco_route.tcl RUN_LOG_NAME_STEM=$log_stem && exit 0
  log=$logs/$log_stem.log
  pin=$(sed -n 's/.*\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$log" | head -n 1)
  if [ -z "$pin" ]; then
    echo "ECO route: try $try failed without DRT-1231, see $log"
    exit 1
  fi
  echo "ECO route: try $try stopped on $pin (DRT-1231), releasing its net"
  echo "$pin" >> "$results/eco_released_pins.txt"
done
echo "ECO route: still stopped after $tries tries"
exit 1
