#!/bin/sh
# Route the ECO's nets, every other net held. Where the router stops on a pin without an access point (DRT-1231),
# that pin's net is released too, and where it ends with violations, every net within 1 um of one, and the route
# runs again.
set -u

results=$1
logs=$2
reports=$3
shift 3
tries=6
rm -f "$results/eco_released_pins.txt" "$results/eco_released_nets.txt" "$results/eco_release_windows.txt"
for try in $(seq 1 $tries); do
  log_stem=6_0_eco_route_$try
  log=$logs/$log_stem.log
  report=$reports/5_route_drc.rpt
  rm -f "$report"
  if "$@" run RUN_SCRIPT=eco/sticky_lanes/eco_route.tcl RUN_LOG_NAME_STEM=$log_stem; then
    test -f "$report" || { echo "ECO route: try $try wrote no violation report"; exit 1; }
    cp "$report" "$reports/5_route_drc_try$try.rpt"
    if ! grep -q 'violation type' "$report"; then
      echo "ECO route: try $try routed clean"
      exit 0
    fi
    # Held nets among the violations' sources
    released=0
    for net in $(sed -n 's/^\s*srcs: //p' "$report" | tr ' ' '\n' | sed -n 's/^net://p' | grep -vx 'VDD\|VSS' | sort -u); do
      if ! grep -qxF "$net" "$results/eco_nets.txt" "$results/eco_released_nets.txt" 2>/dev/null; then
        echo "$net" >> "$results/eco_released_nets.txt"
        released=$((released + 1))
      fi
    done
    # And every net near a violation
    sed -n 's/^\s*bbox = (\([0-9.]*\), \([0-9.]*\)) - (\([0-9.]*\), \([0-9.]*\)).*/\1 \2 \3 \4/p' "$report" \
      >> "$results/eco_release_windows.txt"
    echo "ECO route: try $try ended with $(grep -c 'violation type' "$report") violations, $released held nets released" \
      "and the nets around them"
    continue
  fi
  pin=$(sed -n 's/.*\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$log" | head -n 1)
  if [ -z "$pin" ]; then
    echo "ECO route: try $try failed without DRT-1231, see $log"
    exit 1
  fi
  echo "ECO route: try $try stopped on $pin (DRT-1231), releasing its net"
  echo "$pin" >> "$results/eco_released_pins.txt"
done
echo "ECO route: not clean after $tries tries"
exit 1
