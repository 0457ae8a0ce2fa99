#!/bin/sh
# Trial 3 of the ECO's route repair (run record ECO sticky_lanes, section Repair of the route), not in the flow.
# Passes of: the router's checker over the spliced layout (drc_check_both.tcl) lists every signal net of each
# violation that involves the ECO, a scratch session routes them again with every other net held (repair_release.tcl,
# or repair_growth.tcl for trial 3b), their wires go into the patched database (eco_wires.py, eco_finish.tcl with
# ECO_FINISH_IN and ECO_FINISH_WIRES, here finish.tcl), up to four passes.
# Run as: repair_release.sh RESULTS REPORTS make -f $FLOW_HOME/Makefile ... FLOW_VARIANT=...
set -u

results=$1
reports=$2
shift 2
passes=4
: > "$results/eco_repaired_nets_all.txt"
pass=1
while :; do
  ECO_CHECK_REPORT=$reports/6_1_eco_check_$pass.rpt \
    "$@" run RUN_SCRIPT=eco/sticky_lanes/trials/drc_check_both.tcl RUN_LOG_NAME_STEM=6_1_eco_check_$pass \
    || { echo "ECO repair: the check before pass $pass failed"; exit 1; }
  count=$(grep -c . "$results/eco_repair_release.txt")
  if [ "$count" -eq 0 ]; then
    echo "ECO repair: no violation involves the ECO after $((pass - 1)) passes"
    exit 0
  fi
  if [ "$pass" -gt "$passes" ]; then
    echo "ECO repair: violations involving the ECO remain after $passes passes ($count nets)"
    exit 0
  fi
  "$@" run RUN_SCRIPT=eco/sticky_lanes/trials/${REPAIR_SCRIPT:-repair_release.tcl} RUN_LOG_NAME_STEM=6_1_eco_repair_$pass \
    || { echo "ECO repair: pass $pass failed"; exit 1; }
  cp "$reports/6_1_repair_drc.rpt" "$reports/6_1_repair_drc_pass$pass.rpt"
  sort -u "$results/eco_repaired_nets.txt" "$results/eco_repaired_nets_all.txt" -o "$results/eco_repaired_nets_all.txt"
  python3 eco/sticky_lanes/eco_wires.py "$results/6_1_repaired.def" "$results/eco_repaired_nets.txt" \
    "$results/eco_repair_wires.txt" || exit 1
  ECO_FINISH_IN=6_1_fill.odb ECO_FINISH_WIRES=eco_repair_wires.txt \
    "$@" run RUN_SCRIPT=eco/sticky_lanes/trials/finish.tcl RUN_LOG_NAME_STEM=6_1_eco_repair_finish_$pass || exit 1
  echo "ECO repair: pass $pass routed $count nets again, the router's report has" \
    "$(grep -c 'violation type' "$reports/6_1_repair_drc.rpt") violations"
  pass=$((pass + 1))
done
