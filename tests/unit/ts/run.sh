#!/bin/bash
set -u
here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../../.." && pwd)"
. "$here/kit_files.sh"
build="$root/build/ts"
mkdir -p "$build"
cd "$root"

passed=0
failed=0

record() {
    if grep -q "^PASS $1" "$2"; then
        passed=$((passed + 1))
        echo "PASS $1 $3: $(grep "^PASS $1" "$2" | sed 's/.* \([0-9]* checks\)/\1/')"
    else
        failed=$((failed + 1))
        echo "FAIL $1 $3 (log in $2)"
    fi
}

# vectors from the reference model: random streams and the project's cases
vector_sets=""
for seed in 1 2 3; do
    python3 "$here/vectors.py" --seed "$seed" --out "$build/vectors/random_$seed" >/dev/null || exit 1
    vector_sets="$vector_sets random_$seed"
done
for case in "$root"/tests/cases/*/; do
    name="$(basename "$case")"
    [ -f "$case/in.hex" ] || continue
    python3 "$here/vectors.py" --case "$case" --out "$build/vectors/case_$name" >/dev/null || exit 1
    vector_sets="$vector_sets case_$name"
done

for bench in ${@:-tb_clock_reset tb_ts_input tb_spi_regs tb_ts_demux tb_ts_packetizer tb_transport_path}; do
    log="$build/$bench.build.log"
    if ! verilator --binary --timing -j 4 +1364-2005ext+v --timescale 1ns/1ps -Wno-fatal -Wno-ASSIGNIN -Wno-lint -Wno-style \
        -Wno-SPECIFYIGN --top-module "$bench" -Mdir "$build/$bench" \
        "$here/$bench.sv" -y "$root/rtl" $KIT_FILES >"$log" 2>&1; then
        failed=$((failed + 1))
        echo "FAIL $bench does not build (log in $log)"
        continue
    fi
    case "$bench" in
        tb_ts_demux | tb_ts_packetizer)
            for set in $vector_sets; do
                log="$build/$bench.$set.log"
                "$build/$bench/V$bench" +vectors="$build/vectors/$set" >"$log" 2>&1
                record "$bench" "$log" "$set"
            done
            ;;
        tb_transport_path)
            for set in $vector_sets; do
                case "$set" in case_*) ;; *) continue ;; esac
                log="$build/$bench.$set.log"
                "$build/$bench/V$bench" +vectors="$build/vectors/$set" >"$log" 2>&1
                record "$bench" "$log" "$set"
                log="$build/$bench.$set.resets.log"
                "$build/$bench/V$bench" +vectors="$build/vectors/$set" +resets >"$log" 2>&1
                record "$bench" "$log" "$set with soft resets"
            done
            ;;
        *)
            log="$build/$bench.log"
            "$build/$bench/V$bench" >"$log" 2>&1
            record "$bench" "$log" ""
            ;;
    esac
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
