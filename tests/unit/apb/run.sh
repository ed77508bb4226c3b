#!/bin/bash
# Unit benches of the APB bridge and the registers.
# usage: run.sh [regs|system|all] [seed ...]
# RTL_DIR points at another copy of rtl/, BUILD_DIR at another build folder.
# RULES_LIST sets the rule counts of the register bench (16 12 20).
# SIMULATE_SEEDED, when set, names a command that runs a bench in the four-state
# simulator as SIMULATE_SEEDED TOP SEED RULES FILE..., where RULES is empty for a
# bench without that parameter.
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
build=${BUILD_DIR:-$root/build/apb}
which=${1:-all}
shift || true
seeds=${*:-1 2 3}

sync=$rtl/jam_sync.v
if [ ! -f "$sync" ] || [ -n "${SYNC_STANDIN:-}" ]; then
    sync=$here/jam_sync.v
fi

regs_files="$rtl/jam_regs.v $here/rule_responder.sv $here/jam_regs_tb.sv"
system_files="$rtl/jam_apb_bridge.v $rtl/jam_regs.v $sync $rtl/jam_reset_sync.v $here/rule_responder.sv $here/jam_apb_tb.sv"

mkdir -p "$build/logs"
status=0

# run_bench TOP RULES FILE...
run_bench() {
    local top=$1
    local rules=$2
    shift 2
    local files="$*"
    local name=$top${rules:+.$rules}
    local model=$build/$name
    local label="$top${rules:+ RULES=$rules}"

    verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style ${rules:+-GRULES=$rules} \
        --top-module "$top" -Mdir "$model" $files > "$build/logs/$name.build.log" 2>&1 || {
        echo "$label: build failed, see $build/logs/$name.build.log"
        status=1
        return
    }

    for seed in $seeds; do
        local log=$build/logs/$name.verilator.$seed.log
        if "$model/V$top" +verilator+seed+"$seed" > "$log" 2>&1; then
            echo "$label verilator seed $seed: $(grep -h 'passed,' "$log" | tail -1)"
        else
            echo "$label verilator seed $seed: FAILED, see $log"
            grep -h 'FAIL\|passed,' "$log" | head -5
            status=1
        fi
        if [ -n "${SIMULATE_SEEDED:-}" ]; then
            log=$build/logs/$name.four_state.$seed.log
            if $SIMULATE_SEEDED "$top" "$seed" "$rules" $files > "$log" 2>&1; then
                echo "$label four-state seed $seed: $(grep -h 'passed,' "$log" | tail -1)"
            else
                echo "$label four-state seed $seed: FAILED, see $log"
                grep -h 'FAIL\|passed,' "$log" | head -5
                status=1
            fi
        fi
    done
}

run_regs() {
    local rules
    for rules in ${RULES_LIST:-16 12 20}; do
        run_bench jam_regs_tb "$rules" $regs_files
    done
}

case $which in
    regs) run_regs ;;
    system) run_bench jam_apb_tb "" $system_files ;;
    all)
        run_regs
        run_bench jam_apb_tb "" $system_files
        ;;
    *) echo "usage: run.sh [regs|system|all] [seed ...]"; exit 2 ;;
esac

exit $status
