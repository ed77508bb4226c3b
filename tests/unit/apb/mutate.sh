#!/bin/bash
# Breaks the bridge or the registers on purpose, one way at a time, and
# shows that the bench named for each break fails.
# usage: mutate.sh [name ...]
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
list=$root/tests/cases/apb/mutants.txt
build=${BUILD_DIR:-$root/build/apb}/mutants
wanted=" $* "
status=0

while IFS=$'\t' read -r name file bench expected expression; do
    case $name in
        ''|'#'*) continue ;;
    esac
    if [ "$wanted" != "  " ] && [[ $wanted != *" $name "* ]]; then
        continue
    fi

    copy=$build/$name
    rm -rf "$copy"
    mkdir -p "$copy/rtl"
    cp "$root"/rtl/*.v "$copy/rtl/"
    sed -i "$expression" "$copy/rtl/$file"
    if cmp -s "$root/rtl/$file" "$copy/rtl/$file"; then
        echo "$name: the change did not apply"
        status=1
        continue
    fi

    if RULES_LIST=16 RTL_DIR=$copy/rtl BUILD_DIR=$copy SYNC_STANDIN=1 "$here/run.sh" "$bench" 1 > "$copy/run.log" 2>&1; then
        result=survive
    else
        result=fail
    fi
    if [ "$result" = "$expected" ]; then
        verdict="as expected"
    else
        verdict=UNEXPECTED
        status=1
    fi
    echo "$name ($bench bench): $result, $verdict"
    grep -h 'FAIL\|hang\|timed out' "$copy"/logs/*.log 2>/dev/null | head -2 | sed 's/^ */    /'
done < "$list"

exit $status
