#!/bin/sh
set -u

build=${1:?usage: prove_survivors.sh BUILD_DIR [PROOF...]}
shift
mkdir -p "$build"
build=$(cd "$build" && pwd)
root=$(cd "$(dirname "$0")/.." && pwd)
cases=$root/tests/cases/survivors
rtl=$(python3 -c "import json, sys; print(' '.join(sys.argv[1] + '/' + f for f in json.load(open(sys.argv[1] + '/designs/hawkfish.json'))['files']))" "$root")

# name, harness, module, variant, LINE_PERIOD (regs: from the register file; free: any value the
# register can hold, as line_period_bound proves; free+ctl: also assume ctl_start), expected result
proofs="
beats_first_stuck_1    beats_intact      beats_intact_proof 1 regs     PASS
beats_intact_stuck_1   beats_intact      beats_intact_proof 2 regs     PASS
beats_first_inverted   beats_intact      beats_intact_proof 3 regs     PASS
beats_all_stuck_1      beats_intact      beats_intact_proof 4 regs     PASS
beats_fault            beats_intact      beats_intact_proof 9 regs     FAIL
slot_4_always          slot_load         slot_load_proof    4 regs     PASS
slot_6_always          slot_load         slot_load_proof    6 regs     PASS
slot_fault             slot_load         slot_load_proof    9 regs     FAIL
eof_reset_lost         lost_resets       lost_resets_proof  1 regs     PASS
cfg_valid_reset_lost   lost_resets       lost_resets_proof  2 regs     PASS
cfg_valid_fault        lost_resets       lost_resets_proof  8 regs     FAIL
line_period_bound      line_period_bound line_period_proof  0 regs     PASS
line_period_fault      line_period_bound line_period_proof  9 regs     FAIL
ctl_start              ctl_start         ctl_start_proof    0 free     PASS
ctl_start_fault        ctl_start         ctl_start_proof    9 free     FAIL
active_reset_lost      lost_resets       lost_resets_proof  3 free+ctl PASS
shift_reset_lost       lost_resets       lost_resets_proof  4 free+ctl PASS
active_fault           lost_resets       lost_resets_proof  9 free+ctl FAIL
lane_zone_bit0         lane_zone         lane_zone_proof     0 regs     PASS
lane_zone_fault        lane_zone         lane_zone_proof     9 regs     FAIL
input_eol_reset_lost   input_markers     input_markers_proof 0 regs     PASS
input_eol_fault        input_markers     input_markers_proof 9 regs     FAIL
commit_again           commit_copy       commit_copy_proof   0 regs     PASS
commit_fault           commit_copy       commit_copy_proof   9 regs     FAIL
shift_every_word       shift_staging     shift_staging_proof 0 regs     PASS
shift_fault            shift_staging     shift_staging_proof 9 regs     FAIL
stage_c_open           lane_loads        lane_loads_proof    1 regs     PASS
result_beat_7          lane_loads        lane_loads_proof    2 regs     PASS
lane_loads_fault       lane_loads        lane_loads_proof    9 regs     FAIL
"

echo "$proofs" | while read -r name harness module variant period expected; do
  [ -n "$name" ] || continue
  if [ $# -gt 0 ] && ! echo " $* " | grep -q " $name "; then
    continue
  fi
  work=$build/$name.in
  rm -rf "$work" "$build/$name" "$build/$name.sby"
  mkdir -p "$work"

  # Elaborate with the mutated copy, then give gated and divided-clock registers their enables
  parameters="-G VARIANT=$variant"
  cut=""
  case $period in
    free)
      parameters="$parameters -G LINE_PERIOD_FREE=1"
      cut="cutpoint w:dut.u_config.line_period" ;;
    free+ctl)
      parameters="$parameters -G LINE_PERIOD_FREE=1 -G CTL_START_FIRST=1"
      cut="cutpoint w:dut.u_config.line_period" ;;
  esac
  yosys -q -l "$work/elaborate.log" -p "read_slang --top $module $parameters -I $cases $cases/cells.sv $rtl $cases/$harness.sv;
    hierarchy -top $module; proc; memory_collect; memory_map; flatten; opt_clean; write_json $work/flat.json" > /dev/null 2>&1 || {
    echo "ERROR $name: elaboration failed, see $work/elaborate.log"; echo 1 > "$build/failed"; continue; }
  python3 "$root/scripts/gates_to_enables.py" --divided clk_axi,clk_core,axi_edge "$work/flat.json" "$work/enabled.json" \
    > "$work/enables.log" 2>&1 || {
    echo "ERROR $name: $(tail -1 "$work/enables.log")"; echo 1 > "$build/failed"; continue; }

  # Induction with the harness's lemmas where they are given, else property-directed reachability
  engine="abc pdr"
  depth=""
  if [ "$period" = free+ctl ]; then
    engine="smtbmc yices"
    depth="depth 4"
  fi
  cat > "$build/$name.sby" <<EOF
[options]
mode prove
$depth

[engines]
$engine

[script]
read_json enabled.json
prep -top $module
cutpoint -blackbox
$cut
async2sync
techmap
opt -fast
setundef -anyseq

[files]
$work/enabled.json
EOF
  (cd "$build" && timeout "${PROOF_SECONDS:-1800}" sby -f "$name.sby" > "$name.log" 2>&1)
  status=$?
  # The solvers can stop while writing an induction trace, after the failed assertion is known.
  result=$(sed -n 's/.*DONE (\([A-Z]*\),.*/\1/p' "$build/$name.log" | tail -1)
  if [ -z "$result" ]; then
    result=NO_RESULT
    [ $status -eq 124 ] && result=TIMEOUT
  fi
  if [ "$result" = ERROR ] && grep -q "summary:   failed assertion" "$build/$name.log"; then
    result=FAIL
  fi
  if [ "$result" = "$expected" ]; then
    echo "ok   $name: $result"
  else
    echo "FAIL $name: $result, expected $expected"
    echo 1 > "$build/failed"
  fi
done

if [ -f "$build/failed" ]; then
  rm -f "$build/failed"
  exit 1
fi
