#!/usr/bin/env bash
# usage: tests/build_bench.sh OUT [RTL_DIR], with the RTL taken from RTL_DIR (default rtl)
set -u
cd "$(dirname "$0")/.."

out=$1
rtl_dir=${2:-rtl}
mkdir -p "$out/kit"

# kit SRAM models, run-time copy with VERBOSE off
for macro in sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8; do
  sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' \
    "${PDK_ROOT:-/nonexistent}/sky130A/libs.ref/sky130_sram_macros/verilog/$macro.v" > "$out/kit/$macro.v" || exit 1
  grep -q 'parameter VERBOSE = 0' "$out/kit/$macro.v" || { echo "FAIL kit SRAM model $macro"; exit 1; }
done

rtl=$(python3 -c "import json, sys; print(' '.join(sys.argv[1] + f[3:] for f in json.load(open('design.json'))['files']))" "$rtl_dir")
bench=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")

# split output and -O1 build the large testbench in a few minutes instead of twenty
timeout 1800 verilator --binary --timing --assert -j "${NUM_THREADS:-4}" -Wno-fatal -Wno-lint -Wno-style \
  -Wno-MODDUP -Wno-TIMESCALEMOD --timescale 1ns/1ps --output-groups 3 --output-split-cfuncs 1000 \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --top-module edp_rx_tb --Mdir "$out/obj" -o bench \
  tests/models/*.v "$out"/kit/*.v $rtl $bench > "$out/build.log" 2>&1
