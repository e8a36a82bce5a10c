#!/bin/bash
# SRAM chip selects in test mode (Icarus): never active, no memory word written
set -euo pipefail
cd "$(dirname "$0")/../.."

work=${SRAM_SELECT_DIR:-build/sram_select}
files=${RTL_FILES:-$(jq -r '.files[]' design.json)}
mkdir -p "$work"
rm -f "$work/sim" "$work/sim.log"

iverilog -g2012 -gno-assertions -o "$work/sim" -s sram_select_tb \
  $files tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv tests/sram_select/sram_select_tb.sv \
  2> >(grep -v "sorry: constant selects" >&2)
timeout 300 vvp -n "$work/sim" | tee "$work/sim.log"

if grep -q "SRAM_SELECT FAIL" "$work/sim.log" || ! grep -q "^SRAM_SELECT PASS" "$work/sim.log"; then
  echo "SRAM_SELECT FAIL"
  exit 1
fi
