#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

out=build/tests
mkdir -p "$out"
rm -f "$out"/depth*.log "$out"/depth*.out "$out"/gray_fault.* "$out"/overflow_fault.* "$out"/obj_depth*/rx_link_tb
rm -rf "$out"/skew_* "$out"/overflow_* "$out"/beyond_* "$out"/counted_fault.* "$out"/short_lines_*
passed=0
failed=0

result() {
  if [ "$1" -eq 0 ]; then
    passed=$((passed + 1))
    echo "PASS $2"
  else
    failed=$((failed + 1))
    echo "FAIL $2"
  fi
}

# model
python3 model/edp_rx_model.py --selftest > "$out/model_selftest.log" 2>&1
result $? "model self-test"

# stimulus: lane phases in the testbench add 0 to 3 symbols, so the skew on the wire is 0, 3, 6 and 8 symbols
# Lines of 210 symbols per lane meet the minimum line length of Ports and Registers, Line
# structure, at every depth run here (8 x 24 + 16 = 208 symbols at ELASTIC_DEPTH 24).
case_dir="$out/case"
rm -rf "$case_dir"
python3 model/edp_rx_model.py stimulus "$case_dir" --frames 12 --skew 0,2,4,5 --symbols-per-line 210 > "$out/stimulus.log" 2>&1
result $? "stimulus"
words=$(wc -l < "$case_dir/lanes.hex" 2>/dev/null || echo 0)

# 8b/10b decoder, every code at both disparities
if iverilog -g2012 -o "$out/decoder_tb.vvp" rtl/decoder_8b10b.sv tests/decoder_tb.sv > "$out/decoder_build.log" 2>&1 \
  && timeout 60 vvp -n "$out/decoder_tb.vvp" > "$out/decoder.log" 2>&1; then
  python3 tests/check_decoder.py "$out/decoder.log"
  result $? "decoder_8b10b against the model"

  # K28.5 is altered in a copy of the log, so this passes only if the check fails
  sed 's/^D 17c bc /D 17c bd /' "$out/decoder.log" > "$out/decoder_fault.log"
  python3 tests/check_decoder.py "$out/decoder_fault.log" > "$out/decoder_fault.txt" 2>&1
  status=$?
  grep -q "FAIL code 17c" "$out/decoder_fault.txt"
  result $(( status != 0 && $? == 0 ? 0 : 1 )) "decoder check fails on an altered K28.5"
else
  result 1 "decoder_8b10b against the model (build or run failed, see $out/decoder_build.log)"
  result 1 "decoder check fails on an altered K28.5 (no decoder log)"
fi

# register block, requests that meet on one edge
apb_case() {
  local name=$1
  shift
  iverilog -g2012 -o "$out/$name.vvp" "$@" tests/apb_regs_tb.sv > "$out/${name}_build.log" 2>&1 \
    && timeout 60 vvp -n "$out/$name.vvp" > "$out/$name.log" 2>&1
}
apb_case apb_regs rtl/apb_regs.sv
grep -q "^PASS apb_regs concurrent cases" "$out/apb_regs.log"
result $? "apb_regs concurrent cases"

# In a copy whose clearing write beats a new event, the same case must fail.
sed 's/assign irq_status_next = (irq_status & ~irq_clear) | irq_event;/assign irq_status_next = (irq_status | irq_event) \& ~irq_clear;/' \
  rtl/apb_regs.sv > "$out/apb_regs_fault.sv"
apb_case apb_regs_fault "$out/apb_regs_fault.sv"
grep -q "^FAIL clearing write with an msa_update event on its completing edge" "$out/apb_regs_fault.log"
result $? "apb_regs case fails where a clearing write beats an event"

# kit SRAM models, run-time copy with VERBOSE off, because Verilator cannot override a parameter below the top
kit="$out/kit"
mkdir -p "$kit"
kit_ok=0
for macro in sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8; do
  sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' \
    "${PDK_ROOT:-/nonexistent}/sky130A/libs.ref/sky130_sram_macros/verilog/$macro.v" > "$kit/$macro.v" || kit_ok=1
  grep -q 'parameter VERBOSE = 0' "$kit/$macro.v" || kit_ok=1
done
result $kit_ok "kit SRAM models"

sources=(rtl/*.sv tests/models/*.v "$kit"/*.v tests/gray_monitor.sv tests/rx_link_tb.sv)

build() {
  local depth=$1
  timeout 300 verilator --binary --timing --assert -j 3 -Wno-fatal -Wno-lint -Wno-style \
    --timescale 1ns/1ps --top-module rx_link_tb -GELASTIC_DEPTH="$depth" \
    --Mdir "$out/obj_depth$depth" -o rx_link_tb "${sources[@]}" > "$out/build_depth$depth.log" 2>&1
}

simulate() {
  local depth=$1
  local name=$2
  shift 2
  timeout 120 "$out/obj_depth$depth/rx_link_tb" +stim="$case_dir/lanes.hex" +words="$words" \
    +log="$out/$name.log" "$@" > "$out/$name.out" 2>&1
}

for depth in 8 16 24; do
  build "$depth"
  status=$?
  if [ $status -ne 0 ]; then
    result $status "R1 latency, ELASTIC_DEPTH $depth (build failed, see $out/build_depth$depth.log)"
    result $status "R6 Gray rule, ELASTIC_DEPTH $depth (build failed)"
    continue
  fi
  simulate "$depth" "depth$depth"
  status=$?
  if [ $status -ne 0 ]; then
    tail -5 "$out/depth$depth.out"
    result $status "R1 latency, ELASTIC_DEPTH $depth (simulation failed, see $out/depth$depth.out)"
    result $status "R6 Gray rule, ELASTIC_DEPTH $depth (simulation failed)"
    continue
  fi
  python3 tests/check_link.py latency --case "$case_dir" --log "$out/depth$depth.log" --limit 12 \
    | tee "$out/latency_depth$depth.txt"
  result "${PIPESTATUS[0]}" "R1 latency, ELASTIC_DEPTH $depth"
  python3 tests/check_link.py gray --case "$case_dir" --log "$out/depth$depth.log" \
    | tee "$out/gray_depth$depth.txt"
  result "${PIPESTATUS[0]}" "R6 Gray rule, ELASTIC_DEPTH $depth"
done

# The latency check must fail against a limit that no design can meet, so this passes only if it fails.
if [ -f "$out/depth16.log" ]; then
  python3 tests/check_link.py latency --case "$case_dir" --log "$out/depth16.log" --limit 2 \
    > "$out/latency_fault.txt" 2>&1
  status=$?
  grep -q "FAIL latency .* above the limit of 2" "$out/latency_fault.txt"
  result $(( status != 0 && $? == 0 ? 0 : 1 )) "R1 latency check fails at a limit of 2 lclk"
else
  result 1 "R1 latency check fails at a limit of 2 lclk (no depth 16 log)"
fi

# Two bits of lane 1's write pointer are flipped at one edge, so this passes only if the Gray check catches it.
if [ -x "$out/obj_depth16/rx_link_tb" ]; then
  simulate 16 gray_fault +gray_fault=2000 +resets=0
  python3 tests/check_link.py gray --case "$case_dir" --log "$out/gray_fault.log" \
    > "$out/gray_fault.txt" 2>&1
  status=$?
  grep -q "GRAY_ERROR lane1_write_pointer" "$out/gray_fault.txt"
  result $(( status != 0 && $? == 0 ? 0 : 1 )) "R6 Gray check catches a two-bit step of lane 1's write pointer"
  if grep -q "Assertion failed in rx_link_tb.dut.g_lane\[1\]" "$out/gray_fault.out"; then
    echo "note: the RTL's own Gray assertion in lane 1 fired on the same fault"
  fi
else
  result 1 "R6 Gray check catches a two-bit step (no depth 16 build)"
fi

# deskew cases: lane skew is given on the wire, and the model delays lane k by k symbols less
# because the testbench staggers the lane phases by one symbol time each
lane_skew() {
  awk -F, '{ printf "%d,%d,%d,%d", $1, $2 - 1, $3 - 2, $4 - 3 }' <<< "$1"
}

# name depth expect gap_us wander_us label, then stimulus options
deskew_case() {
  local name=$1 depth=$2 expect=$3 gap=$4 wander=$5 label=$6
  shift 6
  if [ ! -x "$out/obj_depth$depth/rx_link_tb" ]; then
    result 1 "$label (no ELASTIC_DEPTH $depth build)"
    return
  fi
  rm -rf "$out/$name" "$out/$name.log"
  if ! python3 model/edp_rx_model.py stimulus "$out/$name" "$@" > "$out/$name.stimulus.log" 2>&1; then
    result 1 "$label (stimulus failed, see $out/$name.stimulus.log)"
    return
  fi
  local case_words
  case_words=$(wc -l < "$out/$name/lanes.hex")
  timeout 120 "$out/obj_depth$depth/rx_link_tb" +stim="$out/$name/lanes.hex" +words="$case_words" \
    +log="$out/$name.log" +link_gap="$gap" +wander="$wander" +poll=0.2 > "$out/$name.out" 2>&1
  local status=$?
  if [ $status -ne 0 ]; then
    result $status "$label (simulation failed, see $out/$name.out)"
    return
  fi
  python3 tests/check_link.py deskew --expect "$expect" --case "$out/$name" --log "$out/$name.log" > "$out/$name.txt" 2>&1
  status=$?
  grep -v "^window" "$out/$name.txt"
  result $status "$label"
}

# skew up to 4 x (ELASTIC_DEPTH - 4) symbols, four beyond the tolerance of 4 x (ELASTIC_DEPTH - 5), with the
# lane phases still, link resets at different points of a line
long_lines=(--frames 8 --symbols-per-line 350 --sr-interval 4 --msa-line 0)
for skew in 8:0,7,5,16 16:0,17,5,48 16:51,17,5,3 24:0,17,5,80; do
  depth=${skew%%:*}
  skew=${skew#*:}
  deskew_case "skew_depth${depth}_${skew//,/_}" "$depth" aligned 10 0 \
    "deskew aligns at lane skew $skew, ELASTIC_DEPTH $depth" "${long_lines[@]}" --skew "$(lane_skew "$skew")"
done

# a lane beyond the buffer by 40 and 80 symbols must overflow and restart the search
for depth in 8 16 24; do
  for beyond in 40 80; do
    late=$((4 * depth + beyond))
    deskew_case "overflow_depth${depth}_$late" "$depth" overflow 10 0 \
      "lane 3 late by $late symbols overflows, ELASTIC_DEPTH $depth" "${long_lines[@]}" --skew "$(lane_skew "0,1,2,$late")"
  done
done

# In a copy of one overflow log in which neither lane 1 nor the late lane 3 counts, the
# held-lane rule must fail.
fault_case=overflow_depth16_104
if [ -f "$out/$fault_case.log" ]; then
  awk '$1 == "P" { $7 = "00000000"; $9 = "00000000" } { print }' "$out/$fault_case.log" > "$out/overflow_fault.log"
  python3 tests/check_link.py deskew --expect overflow --case "$out/$fault_case" --log "$out/overflow_fault.log" \
    > "$out/overflow_fault.txt" 2>&1
  status=$?
  grep -q "lanes 1 are held for lane 3" "$out/overflow_fault.txt"
  result $(( status != 0 && $? == 0 ? 0 : 1 )) "overflow check fails where a held lane counts no overflow"
else
  result 1 "overflow check fails where a held lane counts no overflow (no $fault_case log)"
fi

# With lane 3 12 or 15 symbols beyond the tolerance, the writers of the held lanes reach their
# oldest unread entries at about the time the deskew lets them go. An SR opens every line, so
# the descrambler is in step at every alignment after a link reset, and pixel data fills each
# active line from symbol 18, so a word read in place of another differs from it.
beyond_lines=(--frames 8 --symbols-per-line 350 --sr-interval 1 --msa-line 0 --sdp-line 1
  --timing htotal=440,hstart=8,hwidth=416,hsw=4,vtotal=8,vstart=2,vheight=6,vsw=1)
for depth in 8 16 24; do
  for beyond in 8 11; do
    late=$((4 * (depth - 4) + beyond))
    deskew_case "beyond_depth${depth}_$late" "$depth" counted 10 0 \
      "lane 3 late by $late symbols loses no word uncounted, ELASTIC_DEPTH $depth" "${beyond_lines[@]}" \
      --skew "$(lane_skew "0,1,2,$late")"
  done
done

# In copies of one such log, one aligned word is altered, and every overflow count is cleared
# while the restarts stand, so each must fail the check.
fault_case=beyond_depth16_56
if [ -f "$out/$fault_case.log" ]; then
  awk '$1 == "A" && $3 == 1 && ++n == 400 { $4 = substr($4, 1, length($4) - 1) (substr($4, length($4)) == "0" ? "1" : "0") } { print }' \
    "$out/$fault_case.log" > "$out/counted_fault.word.log"
  python3 tests/check_link.py deskew --expect counted --case "$out/$fault_case" --log "$out/counted_fault.word.log" \
    > "$out/counted_fault.word.txt" 2>&1
  status=$?
  grep -q "FAIL window .* expected .*, seen" "$out/counted_fault.word.txt"
  result $(( status != 0 && $? == 0 ? 0 : 1 )) "counted check fails on an altered aligned word"

  awk '$1 == "P" { $6 = $7 = $8 = $9 = "00000000" } { print }' "$out/$fault_case.log" > "$out/counted_fault.count.log"
  python3 tests/check_link.py deskew --expect counted --case "$out/$fault_case" --log "$out/counted_fault.count.log" \
    > "$out/counted_fault.count.txt" 2>&1
  status=$?
  grep -q "restarts* out of alignment but 0 elastic overflows counted" "$out/counted_fault.count.txt"
  result $(( status != 0 && $? == 0 ? 0 : 1 )) "counted check fails where restarts count no overflow"
else
  result 1 "counted check fails on an altered aligned word (no $fault_case log)"
  result 1 "counted check fails where restarts count no overflow (no $fault_case log)"
fi

# Short lines, no skew, lane phases wandering over a whole period and a link reset before every
# alignment, at the minimum line length per lane of Ports and Registers, Line structure, for
# ELASTIC_DEPTH 16 (8 x 16 + 16 symbols).
line_symbols=${SHORT_LINE_SYMBOLS:-144}
# windows long enough for the search and the next SR, about 24 alignments
read -r gap frames wander < <(python3 -c "
line = $line_symbols * 14.888 / 4000
gap = 2.5 + 14 * line
run = 24 * (1.15 * gap + 1.0) + 5.0
print(f'{gap:.2f}', int(run / line / 7) + 2, f'{run:.0f}')")
deskew_case "short_lines_$line_symbols" 16 aligned "$gap" "$wander" \
  "deskew aligns every time at $line_symbols symbols per line" \
  --frames "$frames" --symbols-per-line "$line_symbols" --skew "$(lane_skew 0,0,0,0)" --sr-interval 7 \
  --msa-line 0 --sdp-line 1 --timing htotal=12,hstart=2,hwidth=8,hsw=2,vtotal=7,vstart=2,vheight=4,vsw=1

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
