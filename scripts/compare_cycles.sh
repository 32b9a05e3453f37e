#!/usr/bin/env bash
# ============================================================================
# compare_cycles.sh
# Workload beat cycles of both revisions against the trace
# ============================================================================

set -uo pipefail

cd "$(dirname "$0")/.."

out_dir="build/cycles"
trace="${BASE_TRACE:-tests/cases/workload/beat_cycles.hex}"
base_netlist="${NETLIST:-}"
eco_netlist="${ECO_NETLIST:-}"
netlist_seeds="${NETLIST_SEEDS-2 3 4}"
jobs="${CYCLE_JOBS:-4}"
narrow_width=17
rtl_limit_s=300
netlist_limit_s=1800
kit_verilog="${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog"
wrapper="tests/cases/cycles/beat_cycles_tb.sv"
primitives="tests/cases/cycles/sequential_primitives.v"
eco_src="build/eco/src"

fail() {
  echo "compare_cycles: FAIL $*" >&2
  exit 1
}

mkdir -p "$out_dir"
runs="$out_dir/runs.tsv"
: > "$runs"

test "$jobs" -le 4 || fail "CYCLE_JOBS=$jobs, at most 4"
test -f "$trace" || fail "no trace $trace"
test -f "$eco_src/patched.stamp" || fail "no patched sources in $eco_src (make eco-src)"

# ============================================================================
# Sources
# ============================================================================

list() {
  python3 -c "import json; print('\n'.join(json.load(open('$1'))$2))"
}

mapfile -t base_rtl < <(list design.json '["files"]')
mapfile -t eco_rtl  < <(list eco/design.json '["files"]')
period_ns=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

for file in "${base_rtl[@]}" "${eco_rtl[@]}" tb/nakusp_tfm_tb.sv "$eco_src/tb/nakusp_tfm_tb.sv" "$wrapper" "$primitives"; do
  test -f "$file" || fail "$file is missing"
done

# ============================================================================
# Bench builds
# ============================================================================

# The options follow the trace script, so that cycle 0 and the beat cycles
# mean the same as in the trace. A netlist build replaces the kit's
# flip-flop and latch primitives, because their tables race under
# Verilator; the kit's are kept out by their include guards. A build is
# kept while its inputs and options hash the same.
build_bench() {
  local name="$1"
  local bench_dir="$2"
  local kind="$3"
  shift 3
  local dir="$out_dir/$name"
  local options=(--timing --timescale 1ns/1ps
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY
    -DFUNCTIONAL -DUNIT_DELAY=
    --cc --main --exe --prefix Vbench --top-module beat_cycles_tb -o bench
    --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000
    "-I$bench_dir" -I.)
  local sources=("$kit_verilog/primitives.v" "$kit_verilog/sky130_fd_sc_hd.v" tb/models/*.v
    "$@" "$bench_dir/nakusp_tfm_tb.sv" "$wrapper")
  if [ "$kind" = netlist ]; then
    options+=(-DSKY130_FD_SC_HD__UDP_DFF_P_V -DSKY130_FD_SC_HD__UDP_DFF_PR_V
      -DSKY130_FD_SC_HD__UDP_DFF_PS_V -DSKY130_FD_SC_HD__UDP_DLATCH_P_V)
    sources=("$primitives" "${sources[@]}")
  fi
  local hash
  hash=$({ printf '%s\n' "${options[@]}" "${sources[@]}"; cat "${sources[@]}" "$bench_dir"/*.sv; } | sha256sum | cut -d' ' -f1)

  if [ -x "$dir/obj/bench" ] && [ "$(cat "$dir/inputs.sha256" 2>/dev/null)" = "$hash" ]; then
    echo "compare_cycles: $name bench unchanged"
    return 0
  fi

  local start=$SECONDS
  rm -rf "$dir"
  mkdir -p "$dir/obj"
  if ! verilator "${options[@]}" --Mdir "$dir/obj" "${sources[@]}" > "$dir/build.log" 2>&1; then
    echo "compare_cycles: Verilator failed on $name, see $dir/build.log" >&2
    return 1
  fi
  if ! make -s -C "$dir/obj" -f Vbench.mk -j "$jobs" OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
      > "$dir/compile.log" 2>&1; then
    echo "compare_cycles: C++ build failed on $name, see $dir/compile.log" >&2
    return 1
  fi
  echo "$hash" > "$dir/inputs.sha256"
  echo "compare_cycles: $name bench built in $((SECONDS - start)) s"
}

# ============================================================================
# Runs
# ============================================================================

# Each run gives one row of the table. A random start fills every register,
# memory and bench variable from the seed.
run_bench() {
  local name="$1" build="$2" revision="$3" width="$4" source="$5" limit="$6" seed="$7"
  local log="$out_dir/$name.log"
  local test="workload"
  local start_args=()
  if [ "$width" -ne 0 ]; then
    test="narrow_zone"
  fi
  if [ "$seed" -ne 0 ]; then
    start_args=(+verilator+rand+reset+2 "+verilator+seed+$seed")
  else
    start_args=(+verilator+seed+1)
  fi
  local start=$SECONDS
  timeout "$limit" "$out_dir/$build/obj/bench" "${start_args[@]}" "+test=$test" +print_beats \
    "+period_ns=$period_ns" > "$log" 2>&1
  local status=$?
  echo "compare_cycles: $name ran in $((SECONDS - start)) s (exit $status)"
  printf '%s\t%s\t%s\t%s\t%s\t%s\n' "$name" "$revision" "$width" "$source" "$log" "$status" >> "$runs"
}

not_run() {
  local name="$1" revision="$2" width="$3" source="$4" reason="$5"
  echo "compare_cycles: $name not run, $reason" >&2
  printf '%s\t%s\t%s\t%s\t-\tnot run: %s\n' "$name" "$revision" "$width" "$source" "$reason" >> "$runs"
}

# Netlist rows from the zero start and from each random start
netlist_runs() {
  local prefix="$1" build="$2" revision="$3"
  shift 3
  local seed width suffix source
  for seed in 0 $netlist_seeds; do
    suffix=""
    source="netlist"
    if [ "$seed" -ne 0 ]; then
      suffix="_s$seed"
      source="netlist, start $seed"
    fi
    for width in "$@"; do
      run_bench "${prefix}_w${width}${suffix}" "$build" "$revision" "$width" "$source" "$netlist_limit_s" "$seed"
    done
  done
}

# ============================================================================
# RTL
# ============================================================================

if build_bench base_rtl tb rtl "${base_rtl[@]}"; then
  run_bench base_rtl_w0 base_rtl base 0 RTL "$rtl_limit_s" 0
else
  not_run base_rtl_w0 base 0 RTL "bench build failed"
fi

if build_bench eco_rtl "$eco_src/tb" rtl "${eco_rtl[@]}"; then
  run_bench eco_rtl_w0 eco_rtl eco 0 RTL "$rtl_limit_s" 0
  run_bench "eco_rtl_w$narrow_width" eco_rtl eco "$narrow_width" RTL "$rtl_limit_s" 0
else
  not_run eco_rtl_w0 eco 0 RTL "bench build failed"
  not_run "eco_rtl_w$narrow_width" eco "$narrow_width" RTL "bench build failed"
fi

# ============================================================================
# Netlists
# ============================================================================

# A netlist is simulated only when one is named. Its scan inputs are held
# at 0 by the bench.
if [ -n "$base_netlist" ]; then
  if [ ! -f "$base_netlist" ]; then
    not_run base_net_w0 base 0 netlist "no netlist $base_netlist"
  elif build_bench base_netlist tb netlist "$base_netlist"; then
    netlist_runs base_net base_netlist base 0
  else
    not_run base_net_w0 base 0 netlist "bench build failed"
  fi
fi

if [ -n "$eco_netlist" ]; then
  if [ ! -f "$eco_netlist" ]; then
    not_run eco_net_w0 eco 0 netlist "no netlist $eco_netlist"
    not_run "eco_net_w$narrow_width" eco "$narrow_width" netlist "no netlist $eco_netlist"
  elif build_bench eco_netlist "$eco_src/tb" netlist "$eco_netlist"; then
    netlist_runs eco_net eco_netlist eco 0 "$narrow_width"
  else
    not_run eco_net_w0 eco 0 netlist "bench build failed"
    not_run "eco_net_w$narrow_width" eco "$narrow_width" netlist "bench build failed"
  fi
fi

# ============================================================================
# Table
# ============================================================================

headers=(--header "Commit: $(git rev-parse --short HEAD 2>/dev/null || echo none)")
[ -n "$base_netlist" ] && headers+=(--header "Base netlist: $base_netlist")
[ -n "$eco_netlist" ] && headers+=(--header "ECO netlist: $eco_netlist")

python3 scripts/compare_cycles.py --trace "$trace" --runs "$runs" --out "$out_dir/compare.txt" "${headers[@]}"
