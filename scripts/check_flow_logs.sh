#!/usr/bin/env bash
# Fails when a flow log shows a constraint that matched nothing, or a log is missing
set -u
status=0
if [ $# -eq 0 ]; then
  echo "check_flow_logs: no logs given"
  exit 1
fi
for log in "$@"; do
  if [ ! -s "$log" ]; then
    echo "check_flow_logs: $log is missing or empty"
    status=1
    continue
  fi
  # OpenSTA reports an SDC name that matches nothing as STA-036x, and an exception left with no objects as STA-0471
  if grep -E "\[WARNING STA-036[0-9]\].*not found|\[WARNING STA-0471\]" "$log"; then
    echo "check_flow_logs: $log has constraints that match nothing"
    status=1
  fi
done
[ $status -eq 0 ] && echo "check_flow_logs: $# logs clean"
exit $status
