#!/bin/sh
set -u

build=${1:?usage: prove_survivors.sh BUILD_DIR [PROOF...]}
shift
mkdir -p "$build"
# A marker left by a run that was stopped is not this run's failure.
rm -f "$build/failed"
build=$(cd "$build" && pwd)
root=$(cd "$(dirname "$0")/.." && pwd)
cases=$root/tests/cases/survivors
rtl=$(python3 -c "import json, sys; print(' '.join(sys.argv[1] + '/' + f for f in json.load(open(sys.argv[1] + '/designs/hawkfish.json'))['files']))" "$root")

# name, harness, module, variant (VARIANT, or VARIANT/CHECKED for one checked lane), LINE_PERIOD
# (regs: from the register file; free: any value the register can hold, as line_period_bound
# proves; free+ctl: also assume ctl_start), engine (pdr: property-directed reachability;
# induction:N: k-induction to depth N on the harness's lemmas), further cut points (config: the
# configuration bus data and the pending commit; products: the lanes' multipliers), expected result
proofs="
beats_first_stuck_1    beats_intact      beats_intact_proof  1    regs     pdr         -        PASS
beats_intact_stuck_1   beats_intact      beats_intact_proof  2    regs     pdr         -        PASS
beats_first_inverted   beats_intact      beats_intact_proof  3    regs     pdr         -        PASS
beats_all_stuck_1      beats_intact      beats_intact_proof  4    regs     pdr         -        PASS
beats_fault            beats_intact      beats_intact_proof  9    regs     pdr         -        FAIL
slot_4_always          slot_load         slot_load_proof     4    regs     pdr         -        PASS
slot_6_always          slot_load         slot_load_proof     6    regs     pdr         -        PASS
slot_fault             slot_load         slot_load_proof     9    regs     pdr         -        FAIL
eof_reset_lost         lost_resets       lost_resets_proof   1    regs     pdr         -        PASS
cfg_valid_reset_lost   lost_resets       lost_resets_proof   2    regs     pdr         -        PASS
cfg_valid_fault        lost_resets       lost_resets_proof   8    regs     pdr         -        FAIL
line_period_bound      line_period_bound line_period_proof   0    regs     pdr         -        PASS
line_period_fault      line_period_bound line_period_proof   9    regs     pdr         -        FAIL
ctl_start              ctl_start         ctl_start_proof     0    free     pdr         -        PASS
ctl_start_fault        ctl_start         ctl_start_proof     9    free     pdr         -        FAIL
active_reset_lost      lost_resets       lost_resets_proof   3    free+ctl induction:4 -        PASS
shift_reset_lost       lost_resets       lost_resets_proof   4    free+ctl induction:4 -        PASS
active_fault           lost_resets       lost_resets_proof   9    free+ctl pdr         -        FAIL
kernel_every_cycle     kernel_load       kernel_load_proof   1    free     induction:4 config   PASS
kernel_not_at_start    kernel_load       kernel_load_proof   2    free     induction:4 config   PASS
kernel_not_sof_beats   kernel_load       kernel_load_proof   3    free     induction:4 config   PASS
kernel_fault           kernel_load       kernel_load_proof   9    free     pdr         config   FAIL
pair_every_cycle       pair_shift        pair_shift_proof    1    free     induction:4 products PASS
pair_fault             pair_shift        pair_shift_proof    9    free     pdr         products FAIL
stage_c_lane_0         stage_c           stage_c_proof       1/0  free     induction:4 products PASS
stage_c_lane_1         stage_c           stage_c_proof       1/1  free     induction:4 products PASS
stage_c_lane_2         stage_c           stage_c_proof       1/2  free     induction:4 products PASS
stage_c_lane_3         stage_c           stage_c_proof       1/3  free     induction:4 products PASS
stage_c_lane_4         stage_c           stage_c_proof       1/4  free     induction:4 products PASS
stage_c_lane_5         stage_c           stage_c_proof       1/5  free     induction:4 products PASS
stage_c_lane_6         stage_c           stage_c_proof       1/6  free     induction:4 products PASS
stage_c_lane_7         stage_c           stage_c_proof       1/7  free     induction:4 products PASS
stage_c_lane_8         stage_c           stage_c_proof       1/8  free     induction:4 products PASS
stage_c_lane_9         stage_c           stage_c_proof       1/9  free     induction:4 products PASS
stage_c_lane_10        stage_c           stage_c_proof       1/10 free     induction:4 products PASS
stage_c_lane_11        stage_c           stage_c_proof       1/11 free     induction:4 products PASS
stage_c_lane_12        stage_c           stage_c_proof       1/12 free     induction:4 products PASS
stage_c_lane_13        stage_c           stage_c_proof       1/13 free     induction:4 products PASS
stage_c_lane_14        stage_c           stage_c_proof       1/14 free     induction:4 products PASS
stage_c_lane_15        stage_c           stage_c_proof       1/15 free     induction:4 products PASS
stage_c_fault          stage_c           stage_c_proof       9/0  free     pdr         products FAIL
lane_zone_bit0         lane_zone         lane_zone_proof     0    regs     pdr         -        PASS
lane_zone_fault        lane_zone         lane_zone_proof     9    regs     pdr         -        FAIL
input_eol_reset_lost   input_markers     input_markers_proof 0    regs     pdr         -        PASS
input_eol_fault        input_markers     input_markers_proof 9    regs     pdr         -        FAIL
commit_again           commit_copy       commit_copy_proof   0    regs     pdr         -        PASS
commit_fault           commit_copy       commit_copy_proof   9    regs     pdr         -        FAIL
shift_every_word       shift_staging     shift_staging_proof 0    regs     pdr         -        PASS
shift_fault            shift_staging     shift_staging_proof 9    regs     pdr         -        FAIL
stage_c_open           lane_loads        lane_loads_proof    1    regs     pdr         -        PASS
result_beat_7          lane_loads        lane_loads_proof    2    regs     pdr         -        PASS
lane_loads_fault       lane_loads        lane_loads_proof    9    regs     pdr         -        FAIL
seed_words             seed_words        seed_words_proof    0    free     pdr         -        PASS
seed_words_fault       seed_words        seed_words_proof    9    free     pdr         -        FAIL
"

echo "$proofs" | while read -r name harness module variant period engine cuts expected; do
  [ -n "$name" ] || continue
  if [ $# -gt 0 ] && ! echo " $* " | grep -q " $name "; then
    continue
  fi
  work=$build/$name.in
  rm -rf "$work" "$build/$name" "$build/$name.sby"
  mkdir -p "$work"

  # Elaborate with the mutated copy, then give gated and divided-clock registers their enables
  parameters="-G VARIANT=${variant%/*}"
  case $variant in
    */*) parameters="$parameters -G CHECKED=${variant#*/}" ;;
  esac
  cut=""
  case $period in
    free)
      parameters="$parameters -G LINE_PERIOD_FREE=1"
      cut="cutpoint w:dut.u_config.line_period" ;;
    free+ctl)
      parameters="$parameters -G LINE_PERIOD_FREE=1 -G CTL_START_FIRST=1"
      cut="cutpoint w:dut.u_config.line_period" ;;
  esac
  case $cuts in
    config)
      cut="$cut
cutpoint w:dut.u_config.cfg_data w:dut.commit_pending" ;;
    products)
      cut="$cut
cutpoint t:\$mul" ;;
  esac
  yosys -q -l "$work/elaborate.log" -p "read_slang --top $module $parameters -I $cases $cases/cells.sv $rtl $cases/$harness.sv;
    hierarchy -top $module; proc; memory_collect; memory_map; flatten; opt_clean; write_json $work/flat.json" > /dev/null 2>&1 || {
    echo "ERROR $name: elaboration failed, see $work/elaborate.log"; echo 1 > "$build/failed"; continue; }
  python3 "$root/scripts/gates_to_enables.py" --divided clk_axi,clk_core,axi_edge "$work/flat.json" "$work/enabled.json" \
    > "$work/enables.log" 2>&1 || {
    echo "ERROR $name: $(tail -1 "$work/enables.log")"; echo 1 > "$build/failed"; continue; }

  # A counterexample from the start of processing is some 4,200 cycles long. Its trace is written
  # by simulation, because the SMT solver's replay ran out of memory at 28 GB.
  case $engine in
    induction:*)
      options="depth ${engine#induction:}"
      engine="smtbmc yices" ;;
    *)
      options="vcd_sim on"
      engine="abc pdr" ;;
  esac
  cat > "$build/$name.sby" <<EOF
[options]
mode prove
$options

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
