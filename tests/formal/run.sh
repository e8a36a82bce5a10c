#!/bin/bash
# Proves that the mutants "u_record.grow_item never reset" and
# "u_kinematics.busy never reset" change no output (SymbiYosys), and that
# each model finds the difference of a mutant that does change it.
set -euo pipefail
cd "$(dirname "$0")/../.."

work=${FORMAL_DIR:-build/formal}
kit=${KIT_DIR:-build/kit}
root=$PWD
mkdir -p "$work"
files=$(jq -r '.files[]' design.json)
sram_lib=$kit/sram/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
test -f "$sram_lib" || { echo "missing $sram_lib: run make kit"; exit 1; }

file_list() {
  for file in "$@"; do
    echo "$root/$file"
  done
}

# lane tail in the pair phase, which the record proof assumes
cat > "$work/lane_tail.sby" <<SBY
[options]
mode prove
timeout 600
multiclock on

[engines]
abc pdr

[script]
read_slang --keep-hierarchy --top vtp_lane vtp_clock_gate.sv vtp_recip.sv vtp_lane.sv lane_tail.sv
hierarchy -top vtp_lane
cutpoint vtp_lane/w:x4_entry vtp_lane/w:x4_valid
flatten
setundef -anyseq

[files]
$(file_list rtl/vtp_clock_gate.sv rtl/vtp_recip.sv rtl/vtp_lane.sv tests/formal/lane_tail.sv)
SBY

# The design with a second record unit whose grow_item is changed as given.
# Units with no path to the record or to the port 0 write controls are cut
# to free inputs, and every register starts at zero. The clock gates need
# multiclock, and the shadow module gives each clk phase one solver step.
record_task() {
  local name=$1
  local options=$2
  local engine=$3
  local mutation=$4
  local extra=${5:-}
  cat > "$work/$name.sby" <<SBY
[options]
$options
multiclock on

[engines]
$engine

[script]
read_liberty -lib $root/$sram_lib
read_slang --top becard_vtp $(for file in $files; do basename "$file"; done | tr '\n' ' ') grow_item_shadow.sv ${extra:+$(basename "$extra")}
hierarchy -top becard_vtp
cd becard_vtp
connect -assert -port \$driver\$u_shadow.u_mutant.grow_item \\ALOAD \\u_shadow.u_mutant.rst_n
$mutation
cd
chformal -remove becard_vtp/t:\$check becard_vtp/a:src=grow_item_shadow* %d ${extra:+becard_vtp/a:src=$(basename "$extra" .sv)* %d}
cutpoint becard_vtp/c:*u_intake.* becard_vtp/c:*u_track_store.* becard_vtp/c:*u_cand_store.* becard_vtp/c:*u_kinematics.* becard_vtp/c:*u_formatter.* becard_vtp/c:*u_config.* becard_vtp/c:*u_ring.* becard_vtp/c:*u_status.* becard_vtp/c:*g_lane*
select -assert-count 1 becard_vtp/c:\$driver\$u_shadow.clk_past
formalff -clk2ff becard_vtp/c:\$driver\$u_shadow.clk_past
setattr -unset replaced_by_gclk becard_vtp/w:u_shadow.step_clk
opt_clean
memory_map
setundef -anyseq
clk2fflogic
formalff -anyinit2ff
setundef -zero -init

[files]
$(file_list $files tests/formal/grow_item_shadow.sv $extra)
SBY
}

# the surviving mutant, by induction over 24 steps (12 cycles)
record_task grow_item_reset "mode prove
depth 24
timeout 1800" "smtbmc yices" \
  "connect -port \$driver\$u_shadow.u_mutant.grow_item \\ALOAD 1'1"

# A mutant that changes the writes, which the same model must refute. Its
# first changed write comes about 370 cycles after a reset, too deep for an
# open search, so one reset and one event are given (stuck_scenario.sv).
# The witness cannot be replayed over the cut units, so only the engine's
# verdict is kept.
record_task grow_item_stuck "mode bmc
depth 800
timeout 1800
aigsmt none" "abc bmc3" \
  "connect -port \$driver\$u_shadow.u_mutant.grow_item \\ALOAD 1'1
connect -port \$driver\$u_shadow.u_mutant.grow_item \\D 1'1
select -assert-count 1 c:u_shadow.lemmas
chformal -remove c:u_shadow.lemmas" \
  tests/formal/stuck_scenario.sv

# The kinematics unit and the formatter twice, the second kinematics copy
# changed as given, with every other input free. Clock and reset are free
# inputs sampled at every step (multiclock), so a reset that starts and ends
# between two clk edges, which the test-mode bypass passes, is modelled.
# Out-of-range array reads are resolved the same way in both copies, and
# register arrays and the samples that clk2fflogic adds start at zero like
# every register, so both copies start from the same state. pass and m2 are
# cut to free inputs once their fan-in is shown to hold neither busy nor
# kres_valid, busy_pair.sv takes them alike in both copies, and logic that
# no property reads, the multipliers included, is deleted.
busy_task() {
  local name=$1
  local options=$2
  local engine=$3
  local mutation=$4
  local extra=${5:-}
  cat > "$work/$name.sby" <<SBY
[options]
$options
multiclock on

[engines]
$engine

[script]
read_slang --top busy_pair vtp_clock_gate.sv vtp_kinematics.sv vtp_formatter.sv busy_pair.sv ${extra:+$(basename "$extra")}
hierarchy -top busy_pair
connect -assert -port \$driver\$g_copy[1].u_kinematics.busy \ALOAD \g_copy[1].u_kinematics.rst_n
$mutation
select -assert-none w:g_copy?1?.u_kinematics.pass w:g_copy?1?.u_kinematics.m2 %u %ci* w:g_copy?1?.u_kinematics.busy w:g_copy?1?.u_kinematics.kres_valid %u %i
cutpoint w:g_copy?0?.u_kinematics.pass w:g_copy?0?.u_kinematics.m2 w:g_copy?1?.u_kinematics.pass w:g_copy?1?.u_kinematics.m2
chformal -remove t:\$check n:g_copy?1?.* %i a:src=busy_pair* %d
select -set observed t:\$check %ci*
delete @observed %n
chformal -assert2assume t:\$check n:g_copy?0?.* %i
opt_expr -mux_undef
memory_map
setundef -anyseq
clk2fflogic
formalff -anyinit2ff
setundef -zero -init

[files]
$(file_list rtl/vtp_clock_gate.sv rtl/vtp_kinematics.sv rtl/vtp_formatter.sv tests/formal/busy_pair.sv $extra)
SBY
}

# the surviving mutant: u_kinematics.busy never reset
busy_never_reset="connect -port \$driver\$g_copy[1].u_kinematics.busy \ALOAD 1'1"
busy_task busy_reset "mode prove
depth 4
timeout 600" "smtbmc yices" "$busy_never_reset"

# its extra result after a reset between two edges is reachable in the model
busy_task busy_cover "mode cover
depth 12
timeout 600" "smtbmc yices" "$busy_never_reset"

# Busy stuck at 0, which loses every result, must be refuted on the
# outputs alone. The first changed word comes about 136 cycles after a
# reset, so one reset and one event are given (busy_scenario.sv).
busy_task busy_stuck "mode bmc
depth 300
timeout 1800" "abc bmc3" \
  "connect -port \$driver\$g_copy[1].u_kinematics.busy \D 1'0
select -assert-count 1 c:lemmas
chformal -remove c:lemmas
select -assert-count 1 c:\$driver\$u_scenario.clk_past
formalff -clk2ff c:\$driver\$u_scenario.clk_past
setattr -unset replaced_by_gclk w:u_scenario.step_clk" \
  tests/formal/busy_scenario.sv

# task and the status it must end with
status=0
for task in lane_tail:PASS grow_item_reset:PASS grow_item_stuck:FAIL busy_reset:PASS busy_cover:PASS busy_stuck:FAIL; do
  name=${task%%:*}
  want=${task##*:}
  if [ -n "${FORMAL_TASKS:-}" ] && [[ " $FORMAL_TASKS " != *" $name "* ]]; then
    continue
  fi
  rm -rf "${work:?}/$name"
  start=$SECONDS
  ( cd "$work" && sby -f "$name.sby" > "$name.log" 2>&1 ) || true
  got=$(sed -n 's/.*DONE (\([A-Z]*\).*/\1/p' "$work/$name.log" | tail -1)
  echo "$name: ${got:-no result} (expected $want, $((SECONDS - start)) s)"
  [ "$got" = "$want" ] || status=1
done

if [ -n "${FORMAL_TASKS:-}" ]; then
  echo "MUTANT_PROOF PARTIAL (only $FORMAL_TASKS)"
  exit 1
elif [ $status -eq 0 ]; then
  echo "MUTANT_PROOF PASS"
else
  echo "MUTANT_PROOF FAIL"
fi
exit $status
