#!/usr/bin/env bash
# fails where the router's timer read a constraint that names nothing; the
# timer only warns of it
set -euo pipefail
log=$1
test -s "$log" || { echo "check_flow_log: $log is missing or empty"; exit 1; }
if grep -E '\[WARNING STA-[0-9]+\] .*(port|pin|instance|net|clock|cell|library) .*not found' "$log"; then
  echo "check_flow_log: $log: the constraints name objects that the design lacks"
  exit 1
fi
