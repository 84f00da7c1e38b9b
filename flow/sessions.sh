#!/bin/bash
# usage: flow/sessions.sh LIST -- COMMAND...
# Runs a routing session again while it ends with exit code 3, which route_detailed
# (flow/route_common.tcl) gives after the router stopped on pins without access points
# and their nets were appended to LIST. The list starts empty, and a sixth such end, or
# any other non-zero code, fails the stage.
set -uo pipefail
list=$1
shift
if [ "${1:-}" != "--" ] || [ $# -lt 2 ]; then
  echo "sessions: usage: flow/sessions.sh LIST -- COMMAND..." >&2
  exit 2
fi
shift
rm -f "$list"
for session in 1 2 3 4 5 6; do
  "$@"
  code=$?
  if [ $code -ne 3 ]; then
    exit $code
  fi
  echo "sessions: session $session stopped on pins without access ($(wc -l < "$list") nets in $list)"
done
echo "sessions: FAIL six sessions stopped on pins without access, see $list" >&2
exit 1
