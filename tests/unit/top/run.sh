#!/usr/bin/env bash
# Top-level unit tests
set -u

here="$(cd "$(dirname "$0")" && pwd)"
repo="$(cd "$here/../../.." && pwd)"
build="${BUILD_DIR:-$repo/build/unit/top}"
rtl="${RTL_DIR:-$repo/rtl}"
threads="${THREADS:-2}"
kit="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell"

kit_models=(
  "$kit/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  "$kit/asap7sc7p5t_AO_RVT_TT_201020.v"
  "$kit/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
)

declare -A sources=(
  [tb_apc_elem_pipe]="apc_elem_pipe.sv"
  [tb_apc_test_clocks]="apc_clock_gate.sv apc_clock_mux.sv apc_test_clocks.sv"
  [tb_apc_regs]="apc_sync.sv apc_reset_sync.sv apc_regs.sv"
  [tb_apc_beam_dist]="apc_reset_sync.sv apc_top_beam_slice.sv apc_beam_dist.sv"
  [tb_apc_result_merge]="apc_reset_sync.sv apc_top_merge_slot.sv apc_result_merge.sv"
  [tb_apc_commit]="apc_sync.sv apc_reset_sync.sv apc_regs.sv apc_top_control_stage.sv apc_top_beam_slice.sv apc_beam_dist.sv"
)
order=(tb_apc_elem_pipe tb_apc_test_clocks tb_apc_regs tb_apc_beam_dist tb_apc_result_merge tb_apc_commit)

# Check the simulator and the cell models
if ! command -v verilator >/dev/null; then
  echo "verilator not found"
  echo "0 passed, 1 failed"
  exit 1
fi
for model in "${kit_models[@]}"; do
  if [ ! -f "$model" ]; then
    echo "kit model missing: $model"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

# Keep the simulator's warnings off the kit's models
mkdir -p "$build"
printf '`verilator_config\nlint_off -file "%s/*"\n' "$kit" > "$build/kit.vlt"

passed=0
failed=0

# Lint the whole top with every warning, lanes included
if [ -z "${TESTS:-}" ] || [[ " $TESTS " == *" lint "* ]]; then
  echo "== lint"
  design=("$rtl"/*_pkg.sv)
  for file in "$rtl"/*.sv "$rtl"/models/*.sv; do
    case "$file" in
      *_pkg.sv) ;;
      *) design+=("$file") ;;
    esac
  done
  if verilator --lint-only -Wall -Wno-SPECIFYIGN --timescale 1ns/1ps --top-module entiat_apc \
      "$build/kit.vlt" "${kit_models[@]}" "${design[@]}" > "$build/lint.log" 2>&1; then
    echo "  entiat_apc lints clean with -Wall"
    passed=$((passed + 1))
  else
    grep "^%" "$build/lint.log" | head -20 | sed 's/^/  /'
    echo "  lint failed"
    failed=$((failed + 1))
  fi
fi

# Build and run each test, with the project's cell models, since Verilator steps the kit's flip-flop models
# one after another on an edge
for test in ${TESTS:-${order[@]}}; do
  if [ "$test" = lint ]; then
    continue
  fi
  echo "== $test"
  if [ -z "${sources[$test]:-}" ]; then
    echo "  no such test"
    failed=$((failed + 1))
    continue
  fi
  files=()
  for file in ${sources[$test]}; do
    files+=("$rtl/$file")
  done
  work="$build/$test"
  rm -rf "$work"
  if ! verilator --binary --timing -Wno-SPECIFYIGN --timescale 1ns/1ps \
      --threads 1 --build-jobs "$threads" --Mdir "$work" --top-module "$test" \
      "$build/kit.vlt" "$repo/tb/models/asap7_cells.sv" "${files[@]}" "$here/$test.sv" \
      > "$work.build.log" 2>&1; then
    echo "  build failed, see $work.build.log"
    tail -20 "$work.build.log"
    failed=$((failed + 1))
    continue
  fi
  timeout 600 stdbuf -oL "$work/V$test" > "$work.log" 2>&1
  status=$?
  if [ "$status" -eq 0 ] && grep -q "^PASS $test" "$work.log"; then
    grep -v "^- " "$work.log" | sed 's/^/  /'
    passed=$((passed + 1))
  else
    sed 's/^/  /' "$work.log"
    if [ "$status" -eq 124 ]; then
      echo "  $test timed out"
    fi
    echo "  $test failed"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
