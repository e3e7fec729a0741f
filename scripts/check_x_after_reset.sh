#!/usr/bin/env bash
set -u

root=${XCHECK_ROOT:-.}
out=${XCHECK_OUT:-build/checks/x-after-reset}
scripts=$(cd "$(dirname "$0")" && pwd)

fail() {
  echo "FAIL check-x-after-reset $*"
  exit 1
}

for tool in iverilog vvp jq timeout; do
  command -v $tool >/dev/null || fail "$tool not found"
done
[ -r "$root/design.json" ] || fail "no $root/design.json"
mkdir -p "$out" || fail "cannot make $out"
rm -f "$out/sim" "$out/compile.log" "$out/run.log" "$out/rtl.v"

# SOURCES
files=""
for file in $(jq -r '.files[]' "$root/design.json"); do
  [ -r "$root/$file" ] || fail "missing $root/$file"
  files="$files $root/$file"
done
[ -n "$files" ] || fail "design.json lists no files"
macros=$(ls "$root"/tb/macros/*.v 2>/dev/null | tr "\n" " ")

# Kit clock gates in the RTL get a wrapper around our own model.
: > "$out/icg.v"
for cell in $(grep -ho 'ICG[A-Za-z0-9]*_ASAP7_75t_[A-Z]*' $files | sort -u); do
  printf 'module %s (output wire GCLK, input wire ENA, input wire SE, input wire CLK);\n  asap7_icg gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));\nendmodule\n\n' "$cell" >> "$out/icg.v"
done

# ELABORATION
# With XCHECK_FRONT=yosys the RTL is elaborated by read_slang and simulated as
# plain Verilog, for SystemVerilog that Icarus does not take. Every if and
# case then becomes a multiplexer, which passes an unknown select on where
# Icarus would take the else branch.
front=${XCHECK_FRONT:-icarus}
case $front in
  icarus)
    design=$files
    ;;
  yosys)
    command -v yosys >/dev/null || fail "yosys not found"
    yosys -q -l "$out/elaborate.log" \
      -p "read_verilog -lib $macros $out/icg.v; read_slang $files --top rxv_top; hierarchy -top rxv_top; proc; bwmuxmap; bmuxmap; demuxmap; write_verilog -noattr $out/rtl.v" \
      > /dev/null 2>&1 || fail "yosys could not elaborate the RTL (see $out/elaborate.log)"
    design=$out/rtl.v
    ;;
  *)
    fail "XCHECK_FRONT is icarus or yosys, not $front"
    ;;
esac

# COMPILE AND RUN
iverilog -g2012 -o "$out/sim" -s x_after_reset_tb \
  $design $macros "$out/icg.v" "$scripts/asap7_icg.v" "$scripts/x_after_reset_tb.sv" \
  > "$out/compile.log" 2>&1
compile_status=$?
if [ $compile_status -ne 0 ]; then
  head -20 "$out/compile.log"
  fail "iverilog could not compile the RTL and harness (see $out/compile.log)"
fi

timeout 600 vvp -n "$out/sim" > "$out/run.log" 2>&1
run_status=$?
grep -v '^VCD\|finish called' "$out/run.log"
[ $run_status -eq 0 ] || fail "simulation stopped (exit $run_status, see $out/run.log)"

verdict=$(grep -- '-after-reset' "$out/run.log" | grep '^PASS\|^FAIL' | tail -1)
case $verdict in
  PASS*) exit 0 ;;
  FAIL*) exit 1 ;;
  *) fail "the simulation printed no verdict (see $out/run.log)" ;;
esac
