#!/usr/bin/env bash
# Covariance builder unit tests

set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${COVARIANCE_BUILD:-/var/cache/entiat-apc/covariance}
threads=2
rtl=("$root/rtl/apc_numerics_pkg.sv" "$root/rtl/apc_covariance.sv" "$root/rtl/apc_covariance_normalize.sv" "$root/rtl/apc_covariance_noise.sv")

passed=0
failed=0

report() {
  if [ "$2" -eq 0 ]; then
    echo "PASS $1"
    passed=$((passed + 1))
  else
    echo "FAIL $1"
    failed=$((failed + 1))
  fi
}

finish() {
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ]
  exit
}

mkdir -p "$build"

# check the tools
for tool in python3 verilator yosys; do
  if ! command -v "$tool" > /dev/null; then
    report "tool $tool is installed" 1
    finish
  fi
done

# run the model's checks
echo "model checks"
python3 "$here/model_test.py" > "$build/model_test.log" 2>&1
status=$?
grep -E '^FAIL' "$build/model_test.log"
report "model checks ($(tail -1 "$build/model_test.log"))" $status

# regenerate the cases and compare with the committed ones
echo "case files"
rm -rf "$build/cases"
python3 "$here/make_cases.py" "$build/cases" > "$build/make_cases.log" 2>&1
status=$?
if [ $status -eq 0 ]; then
  diff -r -q "$here/cases" "$build/cases"
  status=$?
fi
report "committed cases match the model" $status

# lint the RTL
echo "lint"
verilator --lint-only -Wall --top-module apc_covariance "${rtl[@]}" > "$build/lint.log" 2>&1
status=$?
grep -E '%(Warning|Error)' "$build/lint.log"
report "Verilator lint -Wall" $status
yosys -q -p "read_slang ${rtl[*]} --top apc_covariance; hierarchy -top apc_covariance; proc; check -assert" \
  > "$build/slang.log" 2>&1
status=$?
grep -iE 'error|warning' "$build/slang.log"
report "Yosys read_slang" $status

# build the testbench
echo "building the testbench in $build/obj"
verilator --binary --timing -Wall --timescale 1ns/1ps --top-module tb_apc_covariance -Mdir "$build/obj" -j "$threads" \
  "${rtl[@]}" "$here/tb_apc_covariance.sv" > "$build/build.log" 2>&1
status=$?
grep -E '%(Warning|Error)' "$build/build.log"
report "testbench build" $status
if [ $status -ne 0 ]; then
  finish
fi

# run every case
cases=("$here"/cases/*.txt)
if [ ! -e "${cases[0]}" ]; then
  report "case files present" 1
  finish
fi
for file in "${cases[@]}"; do
  name=$(basename "$file" .txt)
  echo "case $name"
  timeout 600 "$build/obj/Vtb_apc_covariance" +case="$file" > "$build/$name.log" 2>&1
  status=$?
  grep -E '^(pass|ERROR)' "$build/$name.log"
  if [ $status -eq 0 ] && ! grep -q "^PASS $file" "$build/$name.log"; then
    status=1
  fi
  report "case $name" $status
done

finish
