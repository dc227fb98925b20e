#!/bin/bash
# Power unit and result packer tests
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${POWER_BUILD:-/var/cache/entiat-apc/model/unit}
jobs=${POWER_JOBS:-2}
seed=${POWER_SEED:-1}
tests=${*:-power result_pack}

command -v verilator >/dev/null || { echo "power: verilator not found"; echo "0 passed, 1 failed"; exit 1; }
command -v python3 >/dev/null || { echo "power: python3 not found"; echo "0 passed, 1 failed"; exit 1; }

package="$root/rtl/apc_numerics_pkg.sv"
sources_power="$package $root/rtl/models/fakeram_256x64.sv $root/rtl/apc_sram_256x64.sv $root/rtl/apc_power.sv"
sources_result_pack="$package $root/rtl/apc_result_pack.sv"
vectors_power=power.vec
vectors_result_pack=.

# Make the vectors from the model
mkdir -p "$build"
echo "power: making vectors with seed $seed"
if ! python3 "$here/make_vectors.py" "$build" "$seed"; then
  echo "power: vectors failed"
  echo "0 passed, 1 failed"
  exit 1
fi

passed=0
failed=0
for name in $tests; do
  var="sources_$name"
  sources=${!var:-}
  var="vectors_$name"
  vectors=${!var:-}
  if [ -z "$sources" ]; then
    echo "power: unknown test $name"
    failed=$((failed + 1))
    continue
  fi
  out="$build/$name"
  mkdir -p "$out"

  # Lint the unit alone
  echo "power: linting $name"
  if ! verilator --lint-only -Wall --top-module "apc_$name" "$package" $(echo "$sources" | tr ' ' '\n' | grep "apc_$name.sv") \
       >"$out/lint.log" 2>&1; then
    cat "$out/lint.log"
    echo "power: $name is not lint clean"
    failed=$((failed + 1))
    continue
  fi

  echo "power: building $name"
  if ! verilator --binary --timing --assert -Wall -Wno-fatal --build-jobs "$jobs" -Mdir "$out/obj" \
       --top-module "tb_$name" $sources "$here/tb_$name.sv" >"$out/build.log" 2>&1; then
    tail -20 "$out/build.log"
    echo "power: $name did not build"
    failed=$((failed + 1))
    continue
  fi

  echo "power: running $name"
  "$out/obj/Vtb_$name" "+vectors=$build/$vectors" "+verilator+seed+$seed" | tee "$out/run.log"
  status=${PIPESTATUS[0]}
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/run.log" | tail -1)
  if [ "$status" -ne 0 ] || [ -z "$summary" ] || ! echo "$summary" | grep -q ' 0 failed$'; then
    echo "power: $name FAILED"
    failed=$((failed + 1))
  else
    passed=$((passed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
