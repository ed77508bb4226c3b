#!/bin/sh
# Transmit unit benches from the repository root, in Verilator and, when
# SIMULATOR holds its command line, in the four-state simulator as well.
# Builds and logs go to build/tx.
cd "$(dirname "$0")/../../.." || exit 1

benches="${*:-slip_fifo crc_update packer transmit}"
passed=0
failed=0
mkdir -p build/tx

for bench in $benches; do
    if ! verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal --top-module "${bench}_tb" \
        -Mdir "build/tx/verilator/$bench" -f "tests/unit/tx/$bench.f" -o "${bench}_tb" \
        > "build/tx/${bench}_build.log" 2>&1; then
        cat "build/tx/${bench}_build.log"
        echo "$bench: build failed"
        failed=$((failed + 1))
        continue
    fi
    if "build/tx/verilator/$bench/${bench}_tb" > "build/tx/${bench}_verilator.log" 2>&1 \
        && grep -q "^1 passed, 0 failed" "build/tx/${bench}_verilator.log"; then
        echo "$bench, verilator: pass"
        passed=$((passed + 1))
    else
        grep -E "FAIL|Error" "build/tx/${bench}_verilator.log" | head -5
        echo "$bench, verilator: FAIL"
        failed=$((failed + 1))
    fi
    if [ -n "$SIMULATOR" ]; then
        if $SIMULATOR -f "tests/unit/tx/$bench.f" --top "${bench}_tb" > "build/tx/${bench}_simulator.log" 2>&1 \
            && grep -q "^1 passed, 0 failed" "build/tx/${bench}_simulator.log"; then
            echo "$bench, simulator: pass"
            passed=$((passed + 1))
        else
            grep -E "FAIL|rror" "build/tx/${bench}_simulator.log" | head -5
            echo "$bench, simulator: FAIL"
            failed=$((failed + 1))
        fi
    fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
