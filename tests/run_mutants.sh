#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

out=build/mutants
caught_count=0
failed=0

# a patch names its bench runs on a "Runs:" line before the diff, and frame_lock is the default
runs_of() {
  local listed
  listed=$(sed -n '/^--- /q; s/^Runs: //p' "$1")
  echo "${listed:-frame_lock}"
}

passed() {
  [ "$1" -eq 0 ] && grep -q "^BENCH PASS" "$2" && ! grep -q "BENCH FAIL\|Assertion failed\|%Error" "$2"
}

# The clean RTL must pass every run first, or a failing mutant shows nothing.
read -ra runs <<< "$(for mutant in tests/cases/mutants/*.patch; do runs_of "$mutant"; done | tr ' ' '\n' | sort -u | tr '\n' ' ')"
control=$out/clean
rm -rf "$control"
if ! bash tests/build_bench.sh "$control"; then
  echo "FAIL clean RTL (build failed, see $control/build.log)"
  exit 1
fi
for run in "${runs[@]}"; do
  timeout 1200 "$control/obj/bench" +test="$run" > "$control/$run.log" 2>&1
  if ! passed $? "$control/$run.log"; then
    echo "FAIL clean RTL, run $run (see $control/$run.log)"
    exit 1
  fi
  echo "PASS clean RTL, run $run"
done

# Each mutant is applied to a scratch copy of rtl/ and must fail at least one run.
for mutant in tests/cases/mutants/*.patch; do
  name=$(basename "$mutant" .patch)
  scratch=$out/$name
  rm -rf "$scratch"
  mkdir -p "$scratch"
  cp -r rtl "$scratch/rtl"
  if ! patch -p1 -s -d "$scratch" < "$mutant"; then
    echo "FAIL $name (the patch does not apply to rtl/)"
    failed=$((failed + 1))
    continue
  fi
  if ! bash tests/build_bench.sh "$scratch" "$scratch/rtl"; then
    echo "FAIL $name (build failed, see $scratch/build.log)"
    failed=$((failed + 1))
    continue
  fi

  caught=""
  read -ra runs <<< "$(runs_of "$mutant")"
  for run in "${runs[@]}"; do
    timeout 1200 "$scratch/obj/bench" +test="$run" > "$scratch/$run.log" 2>&1
    status=$?
    if grep -q "^BENCH FAIL" "$scratch/$run.log"; then
      caught="$run: $(grep -m1 "^BENCH FAIL" "$scratch/$run.log")"
      break
    fi
    # a crash is no verdict on the mutant, only a hang is
    if [ $status -eq 124 ]; then
      caught="$run: hung"
      break
    fi
    if ! passed $status "$scratch/$run.log"; then
      caught="error"
      echo "FAIL $name (run $run ended without a verdict, see $scratch/$run.log)"
      break
    fi
  done
  if [ "$caught" = "error" ]; then
    failed=$((failed + 1))
  elif [ -n "$caught" ]; then
    caught_count=$((caught_count + 1))
    echo "PASS $name caught by $caught"
  else
    echo "FAIL $name survives ${runs[*]}"
    failed=$((failed + 1))
  fi
done

echo "$caught_count mutants caught, $failed failed"
[ "$failed" -eq 0 ]
