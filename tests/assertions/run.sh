#!/usr/bin/env bash
# Lane assertions: each must stay quiet before reset and fire on its own conflict after it
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${BUILD_DIR:-$root/build}/assertions
rtl="$root/rtl"

# Take the lane's files from its design description
sources=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  "$root/designs/apc_lane.json") || { echo "assertions: designs/apc_lane.json unreadable"; exit 1; }
sources="$(cd "$root" && for file in $sources; do printf '%s ' "$root/$file"; done) $rtl/models/fakeram_256x64.sv"
models="$root/tb/models/asap7_cells.sv"

if ! command -v verilator >/dev/null; then
  echo "assertions: verilator not found"
  exit 1
fi

# Build once with assertions on
mkdir -p "$build"
printf '`verilator_config\nlint_off -file "%s"\n' "$models" > "$build/models.vlt"
echo "assertions: building"
if ! verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Mdir "$build/obj" \
     --top-module tb_lane_assertions "$build/models.vlt" $models $sources "$here/tb_lane_assertions.sv" \
     > "$build/build.log" 2>&1; then
  tail -20 "$build/build.log"
  echo "assertions: build failed"
  exit 1
fi

# Run each case and read the messages
failed=0
declare -A message=(
  [bank]="sample bank written and read in one cycle"
  [power]="power SRAM written and read in one cycle"
  [pack]="result offered to a full packer"
)
for bad in none bank power pack; do
  log="$build/$bad.log"
  timeout 300 "$build/obj/Vtb_lane_assertions" +bad=$bad > "$log" 2>&1
  status=$?
  fired=$(grep -c "written and read in one cycle\|offered to a full packer" "$log")
  if [ "$bad" = none ]; then
    if [ "$status" -eq 0 ] && [ "$fired" -eq 0 ] && grep -q "run ended" "$log"; then
      echo "assertions: none: no assertion fired"
    else
      echo "assertions: none: FAILED (exit $status, $fired messages)"
      failed=$((failed + 1))
    fi
  else
    if [ "$status" -ne 0 ] && [ "$fired" -eq 1 ] && grep -q "${message[$bad]}" "$log" \
       && grep -q "conflict $bad after reset" "$log"; then
      echo "assertions: $bad: fired once, after reset"
    else
      echo "assertions: $bad: FAILED (exit $status, $fired messages)"
      tail -5 "$log"
      failed=$((failed + 1))
    fi
  fi
done

echo "assertions: $((4 - failed)) of 4 cases as expected"
[ "$failed" -eq 0 ]
