#!/bin/bash
# Top-level testbench runs

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
build=${BENCH_BUILD:-/var/cache/entiat-apc/bench}
jobs=${BENCH_JOBS:-4}
period=1
cd "$root"
mkdir -p "$build"

# list the sources from the design description
design=design.json
[ -f "$design" ] || design=designs/apc_lane.json
if [ ! -f "$design" ]; then
  echo "run_bench: no design description (design.json or designs/apc_lane.json)"
  exit 1
fi
echo "run_bench: sources from $design"
mapfile -t sources < <(python3 - "$design" <<'EOF'
import json, sys
design = json.load(open(sys.argv[1]))
files = list(design.get("files") or []) + list((design.get("bench") or {}).get("files") or [])
for name in dict.fromkeys(files):
    if name.startswith("rtl/") or name.startswith("tb/"):
        print(name)
EOF
)
mapfile -t runs < <(python3 - "$design" <<'EOF'
import json, sys
bench = json.load(open(sys.argv[1])).get("bench") or {}
for entry in bench.get("plusargs") or []:
    print(entry)
EOF
)
if [ ${#runs[@]} -eq 0 ]; then
  runs=("+test=workload" "+test=regs" "+test=commit" "+test=rst_core" "+test=rst_reg"
        "+test=backpressure" "+test=elem" "+test=cases" "+test=twopulse" "+test=shift")
fi

# add the SRAM model and the project's models of the kit cells that the RTL instantiates,
# or the files that BENCH_MODELS lists instead
models=(rtl/models/fakeram_256x64.sv)
if [ -n "${BENCH_MODELS:-}" ]; then
  read -r -a extra <<< "$BENCH_MODELS"
  models+=("${extra[@]}")
else
  models+=(tb/models/asap7_cells.sv)
  cells=$(grep -ho "[A-Za-z0-9]*_ASAP7_75t_[A-Z]*" rtl/*.sv | sort -u)
  for cell in $cells; do
    if ! grep -q "^module $cell\b" tb/models/asap7_cells.sv; then
      echo "run_bench: tb/models/asap7_cells.sv has no model of $cell"
      exit 1
    fi
  done
fi
mapfile -t models < <(printf "%s\n" "${models[@]}" | awk '!seen[$0]++')
echo "run_bench: cell models: ${models[*]:1}"

# build
echo "run_bench: building with Verilator ($(verilator --version | cut -d' ' -f2)), ${#sources[@]} sources"
start=$(date +%s)
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
  --top-module entiat_apc_tb -j "$jobs" -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --Mdir "$build/obj" -o bench \
  "${models[@]}" "${sources[@]}" > "$build/build.log" 2>&1
if [ $? -ne 0 ] || [ ! -x "$build/obj/bench" ]; then
  grep -m 5 "%Error" "$build/build.log"
  echo "run_bench: the bench does not build, see $build/build.log"
  exit 1
fi
echo "run_bench: built in $(( $(date +%s) - start )) s"

# pick the runs named on the command line (such as regs or commit), or every run
# An argument that begins with + is taken as a run of its own, such as "+test=workload +pulses=2".
selected=()
for wanted in "$@"; do
  [[ "$wanted" == +* ]] && selected+=("$wanted")
done
for entry in "${runs[@]}"; do
  name=$(echo "$entry" | sed 's/^+//; s/ +/,/g')
  if [ $# -eq 0 ]; then
    selected+=("$entry")
  else
    for wanted in "$@"; do
      [[ "$name" == "test=$wanted" || "$name" == "test=$wanted,"* || "$name" == "$wanted" ]] && selected+=("$entry")
    done
  fi
done
if [ ${#selected[@]} -eq 0 ]; then
  echo "run_bench: no run matches $*"
  exit 1
fi

# run one entry as the sign-off tool does and judge it
run_one() {
  local entry=$1 build=$2 period=$3 name log started code seconds verdict body
  name=$(echo "$entry" | sed 's/^+//; s/ +/,/g')
  log="$build/run.$name.log"
  started=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 600 prlimit --core=0 --stack=1000000000 "$build/obj/bench" +verilator+seed+1 $entry "+period_ns=$period" \
    > "$log" 2>&1
  code=$?
  seconds=$(echo "$(date +%s.%N) - $started" | bc)
  body=$(sed '/^- .*: Verilog \$finish/,$d; /^- S i m u l a t i o n/,$d' "$log" | grep -v "^FIGURE \|^SIGNOFF \|^\s*$")
  if [ $code -eq 124 ]; then
    verdict="FAIL (no verdict after 600 s)"
  elif grep -q "BENCH FAIL" "$log"; then
    verdict="FAIL: $(grep -m1 " FAIL " "$log" | cut -c1-160)"
  elif grep -q "%Error\|%Fatal" "$log"; then
    verdict="FAIL: $(grep -m1 "%Error\|%Fatal" "$log" | cut -c1-160)"
  elif [ $code -ne 0 ]; then
    verdict="FAIL (exit $code)"
  elif [ "$(echo "$body" | tail -1)" != "BENCH PASS" ]; then
    verdict="FAIL (last line: $(echo "$body" | tail -1 | cut -c1-120))"
  else
    verdict="PASS"
  fi
  printf "%-20s %7.1f s  %s\n" "$name" "$seconds" "$verdict"
  grep "^FIGURE " "$log" | sed 's/^/                     /'
}
export -f run_one

echo "run_bench: ${#selected[@]} runs, $jobs at a time, logs in $build/run.*.log"
summary="$build/summary.txt"
printf "%s\n" "${selected[@]}" | xargs -d '\n' -P "$jobs" -I{} bash -c 'run_one "$1" "$2" "$3"' _ {} "$build" "$period" \
  | tee "$summary"

passed=$(grep -c "  PASS$" "$summary")
failed=$(( ${#selected[@]} - passed ))
total=$(awk '$2 ~ /^[0-9.]+$/ && $3 == "s" {sum += $2} END {printf "%.1f", sum}' "$summary")
echo "run_bench: runs take $total s together (the sign-off tool allows 40 s)"
if grep -q "bench" signoff/pending 2>/dev/null; then
  echo "run_bench: known failures in signoff/pending:"
  grep "bench" signoff/pending | sed 's/^/  /'
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
