#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

out=build/tests_long

if ! bash tests/build_bench.sh "$out"; then
  echo "FAIL packet_count_limit (build failed, see $out/build.log)"
  exit 1
fi

timeout 1800 "$out/obj/bench" +test=packet_count_limit > "$out/packet_count_limit.log" 2>&1
status=$?
grep "packet count limit\|BENCH\|walltime" "$out/packet_count_limit.log"
if [ $status -ne 0 ] || ! grep -q "^BENCH PASS" "$out/packet_count_limit.log" \
    || grep -q "BENCH FAIL\|Assertion failed\|%Error" "$out/packet_count_limit.log"; then
  echo "FAIL packet_count_limit (see $out/packet_count_limit.log)"
  exit 1
fi
echo "PASS packet_count_limit"
