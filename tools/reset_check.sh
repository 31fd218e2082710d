#!/usr/bin/env bash
# Four-state reset check

set -euo pipefail

usage="usage: reset_check.sh rtl FILE... | reset_check.sh netlist NETLIST"
kind=${1:?$usage}
shift
work=${RESET_WORK:-build/checks/reset_$kind}
cycles=${RESET_RUN_CYCLES:-2000}
timeout_s=${RESET_TIMEOUT_S:-600}
kit_models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

fail() {
    echo "reset_check: $*"
    echo "reset_check: FAIL"
    exit 1
}

[[ -n ${SIM:-} ]] || fail "SIM is not set; run through make reset-check"
[[ $# -gt 0 ]] || fail "$usage"
for file in "$@"; do
    [[ -s $file ]] || fail "missing input $file"
done
mkdir -p "$work"

# Pick the design sources
sources=("$@")
options=(-y tb/models +libext+.sv)
case $kind in
    rtl)
        ;;
    netlist)
        [[ $# -eq 1 ]] || fail "$usage"
        python3 scripts/cell_models.py --out build/checks/models --own tb/models/ICGx1_ASAP7_75t_L.sv \
            || fail "no cell models"
        sources+=("$kit_models"/asap7sc7p5t_*_RVT_*.v build/checks/models/asap7sc7p5t_*.v)
        options+=(-nospecify)
        ;;
    *)
        fail "$usage"
        ;;
esac
echo "reset_check: $kind, $# design files, $cycles core cycles after each reset"

# Simulate from unknown state
echo "reset_check: simulating, log in $work/sim.log"
start=$(date +%s)
set +e
timeout "$timeout_s" "$SIM" sim --top reset_check_tb --seed 1 "${options[@]}" \
    tests/reset_check_tb.sv "${sources[@]}" +cycles="$cycles" 2>&1 | tee "$work/sim.log" | grep --line-buffered '^reset_check:'
status=${PIPESTATUS[0]}
set -e
elapsed=$(( $(date +%s) - start ))
echo "reset_check: simulator exit $status after $elapsed s"

if [[ $status -ne 0 ]]; then
    grep -v '^reset_check:' "$work/sim.log" | tail -n 10
    fail "the simulation of the $kind did not pass"
fi
grep -qx 'RESET PASS' "$work/sim.log" || fail "the simulation of the $kind did not end on RESET PASS"
echo "reset_check: $kind PASS"
