#!/bin/bash
# builds the unit testbenches of the output video path and runs them: the
# directed predictor and rate control cases, then every case of tests/cases
# (or those named) through the encoder, predictor and rate control together
set -u
here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../../.." && pwd)"
. "$here/kit_files.sh"
build="$root/build/back"
cases="${CASES_DIR:-$root/tests/cases}"
mkdir -p "$build"

rtl="$root/rtl/mv_predictor.v $root/rtl/mv_predictor_side.v $root/rtl/cavlc_encoder.v \
  $root/rtl/cavlc_bit_writer.v $root/rtl/coeff_token_encoder.v $root/rtl/coded_block_pattern_encoder.v \
  $root/rtl/rate_control.v $root/rtl/clock_gate.v $root/rtl/sram_512x32.v $root/rtl/sram_256x48.v"

passed=0
failed=0

build_bench() {
    verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        -Wno-SPECIFYIGN -Wno-INITIALDLY --top-module "$1" -Mdir "$build/$1" \
        "$here/$1.sv" $rtl $KIT_FILES >"$build/$1.build.log" 2>&1
}

record() {
    if grep -q "^PASS $1" "$2"; then
        passed=$((passed + 1))
        grep "^PASS $1" "$2"
    else
        failed=$((failed + 1))
        echo "FAIL $1 $3 (log in $2)"
    fi
}

for bench in tb_mv_predictor tb_rate_control; do
    log="$build/$bench.log"
    if build_bench "$bench"; then
        "$build/$bench/V$bench" >"$log" 2>&1
    else
        cp "$build/$bench.build.log" "$log"
    fi
    record "$bench" "$log" ""
done

if ! build_bench tb_back_end; then
    echo "FAIL tb_back_end does not build (log in $build/tb_back_end.build.log)"
    exit 1
fi
names="${*:-$(ls "$cases" 2>/dev/null)}"
for name in $names; do
    [ -f "$cases/$name/in.hex" ] || continue
    dump="$build/model/$name"
    log="$build/tb_back_end.$name.log"
    if ! (cd "$root" && python3 -m model.trt --case "$cases/$name" --dump "$dump" >"$log" 2>&1); then
        failed=$((failed + 1))
        echo "FAIL tb_back_end $name: the model did not run (log in $log)"
        continue
    fi
    if [ ! -s "$dump/tokens.hex" ]; then
        echo "SKIP tb_back_end $name: the case has no re-encoded units"
        continue
    fi
    "$build/tb_back_end/Vtb_back_end" $(python3 "$here/case_args.py" "$cases/$name" "$dump") >>"$log" 2>&1
    record tb_back_end "$log" "$name"
done
# directed cases made from hand-written tokens or other register settings
if (cd "$root" && python3 "$here/make_directed.py" "$build/directed" >"$build/directed.log" 2>&1); then
    for dump in "$build"/directed/*/; do
        name=$(basename "$dump")
        log="$build/tb_back_end.directed_$name.log"
        "$build/tb_back_end/Vtb_back_end" $(cat "$dump/args.txt") >"$log" 2>&1
        record tb_back_end "$log" "$name"
    done
else
    failed=$((failed + 1))
    echo "FAIL directed cases: the model did not run (log in $build/directed.log)"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
