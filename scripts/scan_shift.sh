#!/bin/bash
# scan shift through every chain of a netlist (Icarus, kit cell models)
set -uo pipefail
cd "$(dirname "$0")/.."

netlist=${1:-build/becard_vtp/6_final.v}
report=${2:-build/becard_vtp/reports/scan_chains.txt}
work=${SCAN_SHIFT_DIR:-build/scan_shift}
models=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram=tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv

fail() {
  echo "$1"
  echo "SCAN_SHIFT FAIL"
  exit 1
}

for file in "$netlist" "$report" "$models/primitives.v" "$models/sky130_fd_sc_hd.v" "$sram"; do
  [ -s "$file" ] || fail "missing or empty: $file"
done
[ -e build/kit/done ] || fail "the kit set-up has not been built (make kit)"
mkdir -p "$work"
rm -f "$work/netlist_chains.txt" "$work/sim" "$work/sim.log"

# chains as wired in the netlist
start=$SECONDS
BLOCK=becard_vtp KIT_DIR=build/kit OUT_DIR="$work" THREADS=1 NETLIST="$netlist" TRACE="$work/netlist_chains.txt" \
  timeout 300 openroad -exit -no_init -threads 1 tests/scan/scan_trace.tcl > "$work/trace.log" 2>&1 \
  || { tail -20 "$work/trace.log"; fail "netlist trace failed"; }
[ -s "$work/netlist_chains.txt" ] || fail "the netlist trace wrote no chains"
grep "^trace:" "$work/trace.log"
echo "trace: $((SECONDS - start)) s"

# UNIT_DELAY gives the kit's flops and latches a 1 ns clock to output delay
# and leaves every other cell at zero, so data never races the zero-delay
# clock tree.
start=$SECONDS
timeout 300 iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -o "$work/sim" -s scan_shift_tb \
  "$models/primitives.v" "$models/sky130_fd_sc_hd.v" "$sram" "$netlist" tests/scan/scan_shift_tb.sv \
  > "$work/compile.log" 2>&1 \
  || { tail -20 "$work/compile.log"; fail "compile failed"; }
echo "compile: $((SECONDS - start)) s"

start=$SECONDS
timeout "${SCAN_SHIFT_TIMEOUT:-600}" vvp -n "$work/sim" +report="$report" +trace="$work/netlist_chains.txt" > "$work/sim.log" 2>&1
status=$?
grep -v "^\S*: \$finish called" "$work/sim.log"
echo "shift: $((SECONDS - start)) s"
[ $status -eq 0 ] || fail "simulator exit status $status"

grep -qx "SCAN_SHIFT FAIL" "$work/sim.log" && exit 1
grep -qx "SCAN_SHIFT PASS" "$work/sim.log" || fail "no verdict from the testbench"
grep -q "FAIL" "$work/sim.log" && fail "a chain failed under a passing verdict"
exit 0
