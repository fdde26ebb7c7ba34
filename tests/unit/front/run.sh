#!/bin/bash
# usage: tests/unit/front/run.sh [case ...], with WINDOWS="32 48 64" by default
set -u
here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../../.." && pwd)"
build="$root/build/front"
cd "$root"

cases=("$@")
if [ ${#cases[@]} -eq 0 ]; then
    cases=($(ls tests/cases))
fi
windows=${WINDOWS:-"32 48 64"}
sources="rtl/nal_parser.v rtl/es_fifo_writer.v rtl/es_fifo_reader.v rtl/bit_window.v
         rtl/leading_zero_count.v rtl/syntax_decoder.v rtl/coeff_token_decoder.v
         rtl/total_zeros_decoder.v rtl/run_before_decoder.v rtl/coded_block_pattern_decoder.v"

# expected traces from the model, for the cases in tests/cases
mkdir -p "$build/model"
for name in "${cases[@]}"; do
    [ -f "tests/cases/$name/in.hex" ] || { echo "no case tests/cases/$name"; exit 1; }
    mkdir -p "$build/model/$name"
    python3 -m model.trt --case "tests/cases/$name" --dump "$build/model/$name" \
        > "$build/model/$name/counters.txt" 2>&1 || { echo "model failed on $name"; exit 1; }
done

passed=0
failed=0

# input FIFO writer on its own: packing, aborts, breaks and overflow
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module fifo_writer_tb \
    --Mdir "$build/obj_writer" rtl/es_fifo_writer.v tests/unit/front/fifo_writer_tb.sv \
    > "$build/compile_writer.log" 2>&1 || { echo "compile failed, see $build/compile_writer.log"; exit 1; }
if "$build/obj_writer/Vfifo_writer_tb" | tee "$build/run_writer.log" | grep -q "^1 passed, 0 failed"; then
    passed=$((passed + 1))
    echo "pass fifo writer"
else
    failed=$((failed + 1))
    echo "FAIL fifo writer (see $build/run_writer.log)"
fi

for window in $windows; do
    object="$build/obj_$window"
    verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module front_tb \
        -GBIT_WINDOW="$window" --Mdir "$object" $sources tests/unit/front/front_tb.sv \
        > "$build/compile_$window.log" 2>&1 || { echo "compile failed, see $build/compile_$window.log"; exit 1; }
    for name in "${cases[@]}"; do
        # input near 27 MHz with quick stand-ins, then slow banks and predictor
        for timing in fast slow; do
            options="+gap=3 +bank_delay=24 +request_delay=3"
            [ "$timing" = slow ] && options="+gap=4 +bank_delay=250 +request_delay=11 +quiet=80000"
            log="$build/run_${name}_${window}_$timing.log"
            "$object/Vfront_tb" +dump="$build/model/$name" $options > "$log" 2>&1
            if grep -q "RESULT .*: PASS" "$log"; then
                passed=$((passed + 1))
                echo "pass $name window $window $timing $(grep -h 'first 80' "$log")"
            else
                failed=$((failed + 1))
                echo "FAIL $name window $window $timing (see $log)"
                grep -m 5 "FAIL" "$log"
            fi
        done
    done
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
