#!/usr/bin/env bash
# ============================================================================
# run_bench.sh
# Builds and runs the ECO revision bench
# ============================================================================

set -uo pipefail

cd "$(dirname "$0")/.."

design="eco/design.json"
build_dir="${ECO_BENCH_DIR:-build/eco/bench}"
rtl_dir="${ECO_BENCH_RTL:-}"
jobs="${ECO_BENCH_JOBS:-4}"
run_limit_s=120
kit_verilog="${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog"

# ============================================================================
# Sources from the ECO design description
# ============================================================================

field() {
  python3 -c "import json, sys; d = json.load(open('$design')); v = $1; print('\n'.join(v) if isinstance(v, list) else v)"
}

mapfile -t rtl_files   < <(field 'd["files"]')
mapfile -t bench_files < <(field 'd["bench"]["files"]')
mapfile -t bench_inc   < <(field 'd["bench"]["inc"]')
mapfile -t plusargs    < <(field 'd["bench"]["plusargs"]')
bench_top=$(field 'd["bench"]["top"]')
period_ns=$(field 'd["clocks"][0]["period_ns"]')

# ECO_BENCH_RTL takes the RTL of the same names from another folder, which
# shows that the bench tells the revisions apart.
if [ -n "$rtl_dir" ]; then
  for i in "${!rtl_files[@]}"; do
    rtl_files[$i]="$rtl_dir/$(basename "${rtl_files[$i]}")"
  done
fi

for file in "${rtl_files[@]}" "${bench_files[@]}"; do
  if [ ! -f "$file" ]; then
    echo "run_bench.sh: $file is missing (make eco-src applies the patches)" >&2
    exit 1
  fi
done

# ============================================================================
# Build
# ============================================================================

# The options follow the sign-off bench build, as the trace script does
rm -rf "$build_dir"
mkdir -p "$build_dir/obj"

include_flags=()
for folder in "${bench_inc[@]}"; do
  include_flags+=("-I$folder")
done

start=$SECONDS
if ! verilator --timing --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
    -DFUNCTIONAL -DUNIT_DELAY= \
    --Mdir "$build_dir/obj" --cc --main --exe --prefix Vbench --top-module "$bench_top" -o bench \
    --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
    "${include_flags[@]}" -I. \
    "$kit_verilog/primitives.v" "$kit_verilog/sky130_fd_sc_hd.v" tb/models/*.v \
    "${rtl_files[@]}" "${bench_files[@]}" \
    > "$build_dir/build.log" 2>&1; then
  echo "run_bench.sh: Verilator failed, see $build_dir/build.log" >&2
  exit 1
fi

if ! make -s -C "$build_dir/obj" -f Vbench.mk -j "$jobs" OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
    > "$build_dir/compile.log" 2>&1; then
  echo "run_bench.sh: the C++ build failed, see $build_dir/compile.log" >&2
  exit 1
fi
echo "run_bench.sh: bench built in $((SECONDS - start)) s"

# ============================================================================
# Runs
# ============================================================================

# A run passes when it ends on BENCH PASS, with no BENCH FAIL, error,
# failed assertion, crash or time-out.
run_one() {
  local args="$1"
  local name="${args//+/}"
  name="${name// /,}"
  local log="$build_dir/run.$name.log"
  local begin
  local status
  begin=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout "$run_limit_s" "$build_dir/obj/bench" +verilator+seed+1 $args "+period_ns=$period_ns" > "$log" 2>&1
  status=$?
  local seconds
  seconds=$(python3 -c "import time; print(f'{time.time() - $begin:.1f}')")
  local last
  last=$(grep -v '^- ' "$log" | grep -v '^$' | tail -n 1)
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] \
      && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log"; then
    echo "PASS $name $seconds s"
  else
    echo "FAIL $name $seconds s (exit $status, see $log)"
  fi
}

export -f run_one
export build_dir period_ns run_limit_s

start=$SECONDS
printf '%s\n' "${plusargs[@]}" | xargs -P "$jobs" -I{} bash -c 'run_one "$@"' _ {} > "$build_dir/results.txt"
sort -k2 "$build_dir/results.txt"

grep -h '^FIGURE\|^CHECK .*REFETCHES' "$build_dir"/run.*.log | sort -u

passed=$(grep -c '^PASS' "$build_dir/results.txt")
failed=$(grep -c '^FAIL' "$build_dir/results.txt")
simulated=$(awk '{ total += $3 } END { printf "%.1f", total }' "$build_dir/results.txt")
if [ $((passed + failed)) -ne "${#plusargs[@]}" ]; then
  failed=$((${#plusargs[@]} - passed))
fi
echo "eco-bench: $passed passed, $failed failed, $simulated s of simulation in $((SECONDS - start)) s"
test "$failed" -eq 0
