#!/bin/bash
# Solver unit tests
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${SOLVER_BUILD:-/var/cache/entiat-apc/solver}
cores=${SOLVER_CORES:-12-14}
here=$root/tests/unit/solver
sources=(
    "$root/rtl/apc_numerics_pkg.sv"
    "$root/rtl/apc_solver_schedule_pkg.sv"
    "$root/rtl/apc_solver_program.sv"
    "$root/rtl/apc_cmac.sv"
    "$root/rtl/apc_reciprocal.sv"
    "$root/rtl/apc_clock_gate.sv"
    "$root/tb/models/asap7_cells.sv"
    "$root/rtl/apc_matrix_store.sv"
    "$root/rtl/apc_solver.sv"
    "$here/tb_solver.sv"
)

passed=0
failed=0

run_case() {
    local macs=$1
    local name=$2
    shift 2
    local log=$build/macs$macs/$name$(printf '%s' "$@" | tr -d '+').log
    echo "running $name with SOLVER_MACS = $macs $*"
    if ! taskset -c "$cores" "$build/macs$macs/Vtb_solver" "+case=$here/cases/$name.txt" "$@" > "$log" 2>&1; then
        echo "  simulation exited with an error, see $log"
        failed=$((failed + 1))
        return
    fi
    local summary
    summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1)
    if [ -z "$summary" ]; then
        echo "  no summary line, see $log"
        failed=$((failed + 1))
        return
    fi
    grep -E '^(FAIL|FIGURE)' "$log" | head -5 | sed 's/^/  /'
    echo "  $summary"
    if [[ $summary =~ ^([0-9]+)\ passed,\ 0\ failed$ ]]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
}

for macs in 2 1; do
    echo "building the testbench with SOLVER_MACS = $macs"
    mkdir -p "$build/macs$macs"
    if ! taskset -c "$cores" verilator --binary --timing -j 3 -Wno-fatal -GSOLVER_MACS=$macs \
            --top-module tb_solver --Mdir "$build/macs$macs" -o Vtb_solver "${sources[@]}" \
            > "$build/macs$macs/build.log" 2>&1; then
        echo "  build failed, see $build/macs$macs/build.log"
        failed=$((failed + 1))
        continue
    fi
    run_case $macs matched_small
    run_case $macs matched_weak
    run_case $macs matched_zero
    run_case $macs adaptive_small
    run_case $macs zero_pivot
    run_case $macs conjugate_edge
    run_case $macs adaptive_strong
    run_case $macs adaptive_small +hold
    run_case $macs adaptive_small +slow
    run_case $macs matched_small +hold
    run_case $macs adaptive_strong +twice
    run_case $macs matched_small +twice
    if [ "$macs" = 2 ]; then
        run_case $macs matched_full
        run_case $macs adaptive_full
    fi
done

echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
