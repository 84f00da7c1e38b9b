#!/bin/bash
# usage: HANDOFF_DIR=... OUT=... scripts/check_handoff_sdc.sh
set -uo pipefail

handoff=${HANDOFF_DIR:-build/handoff}
out=${OUT:-$handoff/checks}
mkdir -p "$out"
report=$out/sdc.txt
: > "$report"
status=0

fail() {
  echo "FAIL $*" | tee -a "$report"
  status=1
}

for mode in func shift; do
  sdc=$handoff/edp_rx_$mode.sdc
  if [ ! -s "$sdc" ]; then
    fail "$sdc is missing or empty"
    continue
  fi

  # nothing that needs the project's files or procedures
  if grep -nE '^\s*(source|package|proc|namespace)\b|\$|\b(build|constraints|scripts|flow)/|(^|[[:space:]{"])/[[:alnum:]_]|\[\s*(at_mean_arrival|mean_clock_arrival)' "$sdc" > "$out/sdc_$mode.project_lines"; then
    fail "$sdc: $(wc -l < "$out/sdc_$mode.project_lines") lines refer to the project, first: $(head -1 "$out/sdc_$mode.project_lines")"
  fi

  # read by the plain timer on the hand-off netlist, with no warning
  # Warning 469, a derate above 2, comes from the SRAM stand-in for the missing corner views
  # and is expected. Any other warning fails.
  log=$out/sdc_$mode.log
  if ! HANDOFF_DIR=$handoff MODE=$mode timeout 600 sta -no_init -no_splash -exit scripts/handoff_sdc.tcl > "$log" 2>&1; then
    fail "$sdc: the timer stopped, see $log"
    continue
  fi
  grep -iE '^(warning|error)|\b(warning|error)\b' "$log" | grep -vE '^Warning 469: .*derating factor greater than 2\.0\.$' > "$log.warnings" || true
  if [ -s "$log.warnings" ]; then
    fail "$sdc: $(grep -c . "$log.warnings") warnings or errors, first: $(head -1 "$log.warnings")"
  fi
  clocks=$(grep -o "handoff_sdc: $mode clocks .*" "$log" | cut -d' ' -f4-)
  if [ -z "$clocks" ]; then
    fail "$sdc: no clock read, see $log"
  fi
  echo "$sdc reads on the kit's Liberty and edp_rx.v alone: clocks $clocks, $(grep -c . "$sdc") lines" | tee -a "$report"
done

echo "check_handoff_sdc: $([ $status = 0 ] && echo PASS || echo FAIL)" | tee -a "$report"
exit $status
