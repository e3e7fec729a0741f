#!/usr/bin/env bash
set -u

out=${SCAN_OUT:-build/checks/scan-shift}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
libs=$platform/lib/NLDM
scripts=$(dirname "$0")
threads=${CHECK_THREADS:-2}

fail() {
  echo "FAIL check-scan-shift $*"
  exit 1
}

for tool in openroad yosys verilator timeout; do
  command -v $tool >/dev/null || fail "$tool not found"
done
mkdir -p "$out" || fail "cannot make $out"
rm -rf "$out/obj" "$out"/*.log "$out/netlist.v" "$out/scan_shift_tb.sv" "$out/chains.txt"

# CELL MODELS
# Yosys leaves out the clock gates, whose Liberty has no function, so each
# gets a wrapper around our own model.
cell_libs=""
for vt in LVT SLVT RVT; do
  for group in SIMPLE AO OA INVBUF; do
    cell_libs="$cell_libs $(ls $libs/asap7sc7p5t_${group}_${vt}_TT_nldm_2*.lib.gz | head -1)"
  done
  cell_libs="$cell_libs $libs/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib"
done

if [ ! -s "$out/cells.v" ]; then
  reads=""
  for lib in $cell_libs; do
    reads="$reads read_liberty -ignore_miss_func $lib;"
  done
  yosys -q -l "$out/cells.log" -p "$reads write_verilog -noattr $out/cells.v" >/dev/null \
    || fail "yosys could not write cell models (see $out/cells.log)"
fi

: > "$out/icg.v"
for cell in $(grep -ho 'cell (ICG[A-Za-z0-9_]*' $libs/asap7sc7p5t_SEQ_*_TT_nldm_220123.lib | cut -d'(' -f2 | sort -u); do
  printf 'module %s (output wire GCLK, input wire ENA, input wire SE, input wire CLK);\n  asap7_icg gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));\nendmodule\n\n' "$cell" >> "$out/icg.v"
done

# TRACE CHAINS
SCAN_OUT=$out \
SCAN_LIB_DIR=$libs \
SCAN_CLOCKS="${SCAN_CLOCKS:-clk_core clk_pt clk_reg}" \
SCAN_RESETS="${SCAN_RESETS:-rst_core_n rst_pt_n rst_reg_n}" \
timeout 1200 openroad -exit -no_init -no_splash -threads $threads "$scripts/scan_chains.tcl" > "$out/trace.log" 2>&1
trace_status=$?
grep '^scan-shift' "$out/trace.log"
case $trace_status in
  0) ;;
  2) ;;
  *) fail "chain trace did not finish (exit $trace_status, see $out/trace.log)" ;;
esac
[ -s "$out/chains.txt" ] && cat "$out/chains.txt"

# MACRO STUBS
# Macros take no part in the shift, so their Liberty ports are enough.
: > "$out/macros.v"
if [ -s "$out/macro_libs.txt" ]; then
  reads=""
  for lib in $(cat "$out/macro_libs.txt"); do
    reads="$reads read_liberty -lib $lib;"
  done
  yosys -q -l "$out/macros.log" -p "$reads write_verilog -blackboxes -noattr $out/macros.v" >/dev/null \
    || fail "yosys could not write macro stubs (see $out/macros.log)"
fi

# SIMULATE
timeout 3600 verilator --binary --timing -j $threads --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style --x-initial unique \
  --top-module scan_shift_tb -Mdir "$out/obj" \
  "$out/scan_shift_tb.sv" "$out/netlist.v" "$out/cells.v" "$out/icg.v" \
  "$scripts/asap7_icg.v" "$out/macros.v" "$out/physical.v" > "$out/verilator.log" 2>&1 \
  || fail "verilator could not build the netlist (see $out/verilator.log)"

timeout 600 "$out/obj/Vscan_shift_tb" +verilator+rand+reset+2 +verilator+seed+11 > "$out/shift.log" 2>&1
sim_status=$?
grep -v '^- ' "$out/shift.log"
[ $sim_status -eq 0 ] || fail "simulation stopped (exit $sim_status, see $out/shift.log)"

# VERDICT
grep -q '^SHIFT PASS' "$out/shift.log" && sim_pass=1 || sim_pass=0
chains=$(grep -c '^chain [0-9]* length' "$out/shift.log")
if [ $trace_status -ne 0 ] || [ $sim_pass -ne 1 ]; then
  fail "$(grep -c 'problem:' "$out/trace.log") structure problems, $(grep '^SHIFT' "$out/shift.log")"
fi
echo "PASS check-scan-shift $chains chains shifted, $(grep '^scan-shift traced' "$out/trace.log" | cut -d' ' -f5-)"
