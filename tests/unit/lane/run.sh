#!/bin/bash
# Lane unit tests
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${LANE_BUILD:-/var/cache/entiat-apc/lane}
cores=${LANE_CORES:-9-11}
jobs=${LANE_JOBS:-3}
cases=${LANE_CASES:-$root/tests/cases}
tests=${*:-ingress lane}

passed=0
failed=0

for tool in verilator taskset; do
  if ! command -v $tool >/dev/null; then
    echo "lane: $tool not found"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

rtl="$root/rtl"
sources_ingress="$rtl/models/fakeram_256x64.sv $rtl/apc_sram_256x64.sv $rtl/apc_ingress.sv"
sources_lane="$rtl/apc_numerics_pkg.sv $rtl/apc_solver_schedule_pkg.sv $sources_ingress $rtl/apc_sequencer.sv $rtl/apc_result_pack.sv
  $rtl/apc_power.sv $rtl/apc_covariance_noise.sv $rtl/apc_covariance_normalize.sv $rtl/apc_covariance.sv
  $rtl/apc_cmac.sv $rtl/apc_reciprocal.sv $rtl/apc_solver_program.sv $rtl/apc_clock_gate.sv $rtl/apc_matrix_store.sv
  $rtl/apc_solver.sv $rtl/apc_lane.sv"

# Take the clock gate's cell from the project's models, without their lint
models="$root/tb/models/asap7_cells.sv"
mkdir -p "$build"
printf '`verilator_config\nlint_off -file "%s"\n' "$models" > "$build/models.vlt"
sources_lane="$build/models.vlt $models $sources_lane"

# Build and run one testbench, counting its result
run_bench() {
  local bench=$1
  local out=$2
  local sources=$3
  shift 3
  mkdir -p "$out"
  echo "lane: building $(basename "$out")"
  if ! taskset -c "$cores" verilator --binary --timing --timescale 1ns/1ps -Wall -Wno-BLKSEQ -Wno-PROCASSINIT \
       --build-jobs "$jobs" -Mdir "$out/obj" --top-module "$bench" "$@" $sources "$here/$bench.sv" \
       >"$out/build.log" 2>&1; then
    grep -E '%(Warning|Error)' "$out/build.log" | head -20
    echo "lane: $(basename "$out") did not build"
    failed=$((failed + 1))
    return
  fi
  echo "lane: running $(basename "$out")"
  timeout 1200 taskset -c "$cores" "$out/obj/V$bench" +cases="$cases" | tee "$out/run.log"
  local status=${PIPESTATUS[0]}
  local summary
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/run.log" | tail -1)
  if [ "$status" -ne 0 ] || [ -z "$summary" ] || ! echo "$summary" | grep -q ' 0 failed$'; then
    echo "lane: $(basename "$out") FAILED"
    failed=$((failed + 1))
  else
    passed=$((passed + 1))
  fi
}

# Lint the lane RTL
echo "lane: lint"
if verilator --lint-only -Wall --top-module apc_lane $sources_lane >"$build/lint.log" 2>&1; then
  passed=$((passed + 1))
else
  grep -E '%(Warning|Error)' "$build/lint.log" | head -20
  echo "lane: lint FAILED"
  failed=$((failed + 1))
fi

for name in $tests; do
  case $name in
    ingress)
      run_bench tb_ingress "$build/ingress" "$sources_ingress"
      ;;
    lane)
      for macs in 2 1; do
        run_bench tb_lane "$build/lane_macs$macs" "$sources_lane" -GSOLVER_MACS=$macs
      done
      ;;
    *)
      echo "lane: unknown test $name"
      failed=$((failed + 1))
      ;;
  esac
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
