#!/bin/sh
# Every fault in tests/cases/tx/mutants.txt (or those whose numbers are
# given) is put into a copy of its source under build/tx/mutants, and its
# bench must then fail in Verilator and, when SIMULATOR holds its command
# line, in the four-state simulator as well.
cd "$(dirname "$0")/../../.." || exit 1

tab="$(printf '\t')"
number=0
caught=0
missed=0

while IFS="$tab" read -r bench file expression fault; do
    case "$bench" in
        ''|'#'*) continue ;;
    esac
    number=$((number + 1))
    if [ $# -gt 0 ] && ! echo " $* " | grep -q " $number "; then
        continue
    fi
    folder="build/tx/mutants/$number"
    copy="$folder/$(basename "$file")"
    rm -rf "$folder"
    mkdir -p "$folder"
    sed "$expression" "$file" > "$copy"
    if cmp -s "$file" "$copy"; then
        echo "mutant $number, $fault: the expression changes nothing"
        missed=$((missed + 1))
        continue
    fi
    sed "s#^$file\$#$copy#" "tests/unit/tx/$bench.f" > "$folder/$bench.f"

    verdict="caught"
    if ! verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal --top-module "${bench}_tb" \
        -Mdir "$folder/verilator" -f "$folder/$bench.f" -o "${bench}_tb" > "$folder/build.log" 2>&1; then
        verdict="build failed"
    elif "$folder/verilator/${bench}_tb" > "$folder/verilator.log" 2>&1 \
        && grep -q "^1 passed, 0 failed" "$folder/verilator.log"; then
        verdict="missed by verilator"
    elif [ -n "$SIMULATOR" ] && $SIMULATOR -f "$folder/$bench.f" --top "${bench}_tb" > "$folder/simulator.log" 2>&1 \
        && grep -q "^1 passed, 0 failed" "$folder/simulator.log"; then
        verdict="missed by the simulator"
    fi

    echo "mutant $number, $bench, $fault: $verdict"
    if [ "$verdict" = "caught" ]; then
        caught=$((caught + 1))
    else
        missed=$((missed + 1))
    fi
done < tests/cases/tx/mutants.txt

echo "$caught passed, $missed failed"
[ "$missed" -eq 0 ]
