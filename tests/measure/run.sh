#!/bin/bash
# Builds the chip bench with the macroblock probe (tests/measure/mb_probe.sv)
# and runs one bench test with it: tests/measure/run.sh TEST LOG [plusargs].
# The probe log has one line per macroblock; tests/measure/mb_costs.py sums it.
# DESIGN names another design file (eco/toulon_chip_eco1.json for release 1.1).
set -eu
cd "$(dirname "$0")/../.."
out=${OUT:-build/measure}
test=$1; log=$2; shift 2
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
design=${DESIGN:-design.json}
mkdir -p "$out"
read -r -a rtl < <(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design")
read -r -a bench < <(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design")
models=(
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
    "$kit/sg13g2_io/verilog/sg13g2_io.v"
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
)
if [ ! -x "$out/obj/probe" ] || [ -n "${REBUILD:-}" ]; then
    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
        --x-initial unique --x-assign unique -Wno-ASSIGNIN -j 4 --top-module mb_probe_top -Itb \
        --Mdir "$out/obj" -o probe "${models[@]}" "${rtl[@]}" "${bench[@]}" tests/measure/mb_probe.sv \
        > "$out/build.log" 2>&1 || { grep -m 5 '%Error' "$out/build.log"; exit 1; }
fi
"$out/obj/probe" +verilator+seed+1 +test="$test" +probe_log="$log" +period_ns=8.333 "$@" > "$out/run.$test.log" 2>&1
grep -E '^BENCH (PASS|FAIL)' "$out/run.$test.log" | tail -1
