#!/usr/bin/env bash
# Four-state reset check

set -euo pipefail

usage="usage: reset_check.sh rtl FILE... | reset_check.sh netlist NETLIST"
kind=${1:?$usage}
shift
work=${RESET_WORK:-build/checks/reset_$kind}
cycles=${RESET_RUN_CYCLES:-10000}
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
        python3 scripts/cell_models.py --out "$work/models" --own tb/models/ICGx1_ASAP7_75t_L.sv \
            || fail "no cell models"
        sources+=("$kit_models"/asap7sc7p5t_*_RVT_*.v "$work"/models/asap7sc7p5t_*.v)
        options+=(-nospecify)
        ;;
    *)
        fail "$usage"
        ;;
esac
echo "reset_check: $kind, $# design files, at most $cycles core cycles of traffic after each reset"

# Simulate from unknown state, once for each release order at power-up
# The joint and late runs stop after their power-up step, because the later
# steps would repeat those of the split run. The late run starts ring_clk only
# after the core has left reset. All runs share one time-out.
deadline=$(( $(date +%s) + timeout_s ))
for order in split joint late; do
    log=$work/sim_$order.log
    plusargs=(+cycles="$cycles" +power_up="$order")
    if [[ $order != split ]]; then
        plusargs+=(+power_up_only)
    fi
    left=$(( deadline - $(date +%s) ))
    (( left > 0 )) || fail "no time left for the $order run within $timeout_s s"

    echo "reset_check: simulating the $order power-up, log in $log"
    start=$(date +%s)
    set +e
    timeout "$left" "$SIM" sim --top reset_check_tb --seed 1 "${options[@]}" \
        tests/reset_check_tb.sv "${sources[@]}" "${plusargs[@]}" 2>&1 | tee "$log" | grep --line-buffered '^reset_check:'
    status=${PIPESTATUS[0]}
    set -e
    elapsed=$(( $(date +%s) - start ))
    echo "reset_check: simulator exit $status after $elapsed s"

    [[ $status -ne 124 ]] || fail "the $order run of the $kind timed out, $timeout_s s for all runs"
    if [[ $status -ne 0 ]]; then
        { grep -v '^reset_check:' "$log" || true; } | tail -n 10
        fail "the $order run of the $kind did not pass"
    fi
    grep -qx 'RESET PASS' "$log" || fail "the $order run of the $kind did not end on RESET PASS"
    echo "reset_check: $order power-up PASS"
done
echo "reset_check: $kind PASS"
