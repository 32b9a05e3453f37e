#!/usr/bin/env bash
# ============================================================================
# scan_shift_sim.sh
# Scan shift simulation of the placed netlist
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/.."

build="${BUILD_DIR:-build/nakusp_tfm}"
folder="$build/netlist"
cells="${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog"
log="$folder/scan_shift.log"
mkdir -p "$folder"
rm -f "$log"

fail() {
    echo "scan_shift_sim: FAIL $*"
    exit 1
}

# Netlist and chain lengths
PLACED_DB="${PLACED_DB:-$build/detail_place.odb}" NETLIST_DIR="$folder" \
    timeout 600 openroad -no_init -no_splash -exit scripts/write_netlist.tcl \
    > "$folder/write_netlist.log" 2>&1 || fail "netlist not written, see $folder/write_netlist.log"
grep "^Chain lengths" "$folder/write_netlist.log" || fail "no chain lengths in $folder/write_netlist.log"

# An edited copy of the netlist may stand in for the one just written.
netlist="${1:-$folder/nakusp_tfm.v}"
test -f "$netlist" || fail "no netlist $netlist"

read -r -a lengths < "$folder/chains.txt"
test "${#lengths[@]}" -eq 8 || fail "${#lengths[@]} chains in $folder/chains.txt, not 8"
plusargs=()
for chain in "${!lengths[@]}"; do
    plusargs+=("+length$chain=${lengths[$chain]}")
done

# Kit cell models, with a delay of 1 ns on the flip-flops and latches only.
# Without it the zero-delay buffers of the clock tree reach some registers a
# few events later than others, and 512 bits raced through on the routed
# netlist.
timeout 900 iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s scan_shift_tb -o "$folder/scan_shift.vvp" \
    "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
    tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v "$netlist" tests/cases/netlist/scan_shift_tb.sv \
    > "$folder/scan_shift_compile.log" 2>&1 || fail "compile failed, see $folder/scan_shift_compile.log"

timeout 1800 vvp -n "$folder/scan_shift.vvp" "${plusargs[@]}" "+seed=${SEED:-1}" > "$log" 2>&1 \
    || fail "simulation stopped, see $log"
grep -E '^(chain|PASS|FAIL)' "$log" | head -40
grep -q '^PASS  scan shift' "$log" || fail "see $log"
echo "scan_shift_sim: all eight chains shift every bit"
