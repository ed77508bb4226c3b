#!/bin/bash
# Unit benches of the rule units, merge and insert, in Verilator and in the simulator.
# usage: tests/unit/rule/run.sh [verilator|simulator|all] [seed]
# The simulator is reached through SIMULATE_LIST, called as: SIMULATE_LIST TOP FILE_LIST [PLUSARGS]
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=$root/build/rule/unit
which=${1:-all}
seed=${2:-1}
mkdir -p "$build"

cell_models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
rule_files="$root/rtl/jam_rule_unit.v $root/rtl/jam_rule_sram.v $root/rtl/jam_merge.v $root/rtl/jam_insert.v $root/rtl/jam_template_sram.v $root/rtl/jam_clock_gate.v $root/macros/fakeram_256x128.v $root/macros/fakeram_256x64.v $cell_models $here/insert_checker.sv $here/tb_rule.sv"
insert_files="$root/rtl/jam_insert.v $root/rtl/jam_template_sram.v $root/rtl/jam_clock_gate.v $root/macros/fakeram_256x64.v $cell_models $here/insert_checker.sv $here/tb_insert.sv"
sram_files="$root/rtl/jam_rule_sram.v $root/rtl/jam_template_sram.v $root/macros/fakeram_256x128.v $root/macros/fakeram_256x64.v $here/tb_sram.sv"

simulate=${SIMULATE_LIST:-$root/tools/simulate_list.sh}

passed=0
failed=0

# $1 name, $2 expected (pass or assert), $3 log, then the command
check() {
    local name=$1 expected=$2 log=$3
    shift 3
    "$@" > "$log" 2>&1
    local status=$?
    local result=fail
    if [ "$expected" = pass ] && [ $status -eq 0 ] && grep -q "^PASS" "$log"; then
        result=pass
    fi
    if [ "$expected" = assert ] && [ $status -ne 0 ] && grep -q "sram.v:.*ssert" "$log"; then
        result=pass
    fi
    if [ $result = pass ]; then
        passed=$((passed + 1))
        echo "ok    $name"
    else
        failed=$((failed + 1))
        echo "MISS  $name (log $log)"
        grep -E "check:|FAIL|rror" "$log" | head -5
    fi
}

verilate() {
    local top=$1
    shift
    rm -rf "$build/verilator_$top"
    verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -Wno-WIDTH \
        --top-module "$top" -Mdir "$build/verilator_$top" -o "$top" "$@" > "$build/verilator_$top.build.log" 2>&1
}

if [ "$which" = all ] || [ "$which" = verilator ]; then
    verilate tb_rule $rule_files
    check "verilator tb_rule" pass "$build/verilator_tb_rule.log" "$build/verilator_tb_rule/tb_rule" +seed=$seed
    verilate tb_insert $insert_files
    check "verilator tb_insert" pass "$build/verilator_tb_insert.log" "$build/verilator_tb_insert/tb_insert" +seed=$seed
    verilate tb_sram $sram_files
    check "verilator tb_sram" pass "$build/verilator_tb_sram.log" "$build/verilator_tb_sram/tb_sram"
    for bad in 1 2 3; do
        check "verilator tb_sram bad write data $bad" assert "$build/verilator_tb_sram_bad$bad.log" "$build/verilator_tb_sram/tb_sram" +bad=$bad
    done
fi

if [ "$which" = all ] || [ "$which" = simulator ]; then
    if [ ! -x "$simulate" ]; then
        failed=$((failed + 1))
        echo "MISS  simulator runs: no simulator command at $simulate"
    else
        cd "$build" || exit 1
        echo $rule_files | tr ' ' '\n' > "$build/tb_rule.f"
        echo $insert_files | tr ' ' '\n' > "$build/tb_insert.f"
        echo $sram_files | tr ' ' '\n' > "$build/tb_sram.f"
        check "simulator tb_rule" pass "$build/simulator_tb_rule.log" "$simulate" tb_rule "$build/tb_rule.f" +seed=$seed
        check "simulator tb_insert" pass "$build/simulator_tb_insert.log" "$simulate" tb_insert "$build/tb_insert.f" +seed=$seed
        check "simulator tb_sram" pass "$build/simulator_tb_sram.log" "$simulate" tb_sram "$build/tb_sram.f"
        for bad in 1 2 3; do
            check "simulator tb_sram bad write data $bad" assert "$build/simulator_tb_sram_bad$bad.log" "$simulate" tb_sram "$build/tb_sram.f" +bad=$bad
        done
    fi
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
