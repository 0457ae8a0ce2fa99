#!/bin/sh
# The repair of the ECO's route, in the variant sticky_lanes_repair. The router judges corner spacing and
# end-of-line rules between wires that it routes in one run, but not against the held wires of the ECO's scratch
# route. Each round runs the router's checker over the ECO's area (eco_rule_check.tcl); patches the corner-spacing
# violations (eco_corner_fix.tcl); and routes again, with every other net held, the nets of the other violations
# (eco_reroute.tcl, eco_wires.py, eco_repair_finish.tcl). The rounds end when the checker finds no violation between
# the ECO and another source, or after four; what is left is reported, and sign-off judges the layout.
set -u

route=$1
results=$2
logs=$3
reports=$4
shift 4
rounds=4
mkdir -p "$results" "$logs" "$reports"
cp "$route/6_1_fill.odb" "$route/6_1_fill.sdc" "$route/eco_routed_nets.txt" "$route/eco_new_cells.txt" "$results/"
: > "$results/eco_repaired_nets_all.txt"
rm -f "$reports"/6_1_eco_check_*.rpt
"$@" run RUN_SCRIPT=eco/sticky_lanes/eco_repair_def.tcl RUN_LOG_NAME_STEM=6_1_eco_repair_def || exit 1
round=1
while :; do
  report=$reports/6_1_eco_check_$round.rpt
  ECO_CHECK_REPORT=$report ECO_CHECK_PREVIOUS=$reports/6_1_eco_check_$((round - 1)).rpt \
    "$@" run RUN_SCRIPT=eco/sticky_lanes/eco_rule_check.tcl \
      RUN_LOG_NAME_STEM=6_1_eco_check_$round || { echo "ECO repair: the check of round $round failed"; exit 1; }
  found=$(sed -n 's/^ECO check: violations //p' "$logs/6_1_eco_check_$round.log")
  test -n "$found" || { echo "ECO repair: the check of round $round wrote no count"; exit 1; }
  echo "ECO repair: round $round: $found violations between the ECO and another source"
  if [ "$found" -eq 0 ]; then
    echo "ECO repair: clean by the router's checker after $((round - 1)) rounds"
    exit 0
  fi
  if [ "$round" -gt "$rounds" ]; then
    echo "ECO repair: $found violations left after $rounds rounds; sign-off judges them"
    exit 0
  fi
  if grep -q '^violation type: Corner Spacing' "$report"; then
    ECO_CHECK_REPORT=$report "$@" run RUN_SCRIPT=eco/sticky_lanes/eco_corner_fix.tcl \
      RUN_LOG_NAME_STEM=6_1_eco_corner_fix_$round || exit 1
  fi
  if [ -s "$results/eco_repair_release.txt" ]; then
    "$@" run RUN_SCRIPT=eco/sticky_lanes/eco_reroute.tcl RUN_LOG_NAME_STEM=6_1_eco_reroute_$round || exit 1
    cp "$reports/6_1_repair_drc.rpt" "$reports/6_1_repair_drc_round$round.rpt"
    sort -u "$results/eco_repaired_nets.txt" "$results/eco_repaired_nets_all.txt" -o "$results/eco_repaired_nets_all.txt"
    python3 eco/sticky_lanes/eco_wires.py "$results/6_1_repaired.def" "$results/eco_repaired_nets.txt" \
      "$results/eco_repair_wires.txt" || exit 1
    "$@" run RUN_SCRIPT=eco/sticky_lanes/eco_repair_finish.tcl RUN_LOG_NAME_STEM=6_1_eco_repair_finish_$round || exit 1
  fi
  round=$((round + 1))
done
