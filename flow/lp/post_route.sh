#!/bin/bash
# The stage after routing of 1.2, judged on its final layout. Each layout is
# extracted in a run of its own (extract.tcl), timed at SS and FF in a session
# a corner (time_corner.tcl) and judged by stage_gate.py against the goals of
# 1.2. The recovery round runs on the routed design; where only hold misses
# afterwards, hold rounds follow (up to LP_HOLD_ROUNDS), each with its margin
# raised by the hold still missing. The layout that passes becomes
# 6_1_fill.odb; if none passes, the stage fails.
#
# Environment: ORFS_LP (the flow's make command for the variant), RESULTS,
# LOGS, LP_HOLD_MARGIN_PS, LP_HOLD_ROUNDS, LP_HOLD_GOAL_slow, LP_HOLD_GOAL_fast.
set -u
fail() { echo "POST ROUTE FAIL: $*"; exit 1; }
# the make command is a string with quoted words
orfs() { eval "$ORFS_LP \"\$@\""; }

extract_and_time() {
  local stage=$1
  # kept from an earlier run of this stage where they are newer than the layout
  if [ $RESULTS/$stage.spef -nt $RESULTS/$stage.odb ] && \
     grep -q '^LP TIME DONE' $LOGS/time_${stage}_slow.log $LOGS/time_${stage}_fast.log 2>/dev/null && \
     [ $(grep -l '^LP TIME DONE' $LOGS/time_${stage}_slow.log $LOGS/time_${stage}_fast.log | wc -l) = 2 ] && \
     [ $LOGS/time_${stage}_slow.log -nt $RESULTS/$stage.spef ] && [ $LOGS/time_${stage}_fast.log -nt $RESULTS/$stage.spef ]; then
    echo "POST ROUTE: $stage extracted and timed already"
    grep -hE '^LP TIME' $LOGS/time_${stage}_slow.log $LOGS/time_${stage}_fast.log
    return
  fi
  orfs run RUN_SCRIPT=$PWD/flow/lp/extract.tcl RUN_LOG_NAME_STEM=${stage}_extract \
    LP_EXTRACT_STAGE=$stage > /dev/null || fail "extraction of $stage"
  test -s $RESULTS/$stage.spef || fail "no $stage.spef"
  for corner in slow fast; do
    orfs run RUN_SCRIPT=$PWD/flow/lp/time_corner.tcl RUN_LOG_NAME_STEM=time_${stage}_$corner \
      LP_TIME_CORNER=$corner LP_TIME_ODB=$RESULTS/$stage.odb LP_TIME_SPEF=$RESULTS/$stage.spef > /dev/null \
      || fail "timing of $stage at $corner"
    grep -E '^LP TIME' $LOGS/time_${stage}_$corner.log
  done
}

gate() {
  local stage=$1
  python3 flow/lp/stage_gate.py $LOGS/time_${stage}_slow.log $LOGS/time_${stage}_fast.log | tee $LOGS/gate_$stage.log
  return ${PIPESTATUS[0]}
}

extract_and_time 5_route
orfs run RUN_SCRIPT=$PWD/flow/lp/recover.tcl RUN_LOG_NAME_STEM=5_5_recover LP_ROUND=recover \
  LP_IN=5_route LP_IN_SPEF=$RESULTS/5_route.spef LP_OUT=5_5_recover \
  LP_TIME_slow=$LOGS/time_5_route_slow.log LP_TIME_fast=$LOGS/time_5_route_fast.log > /dev/null
status=$?
grep -E '^RECOVER|^\[ERROR' $LOGS/5_5_recover.log | tail -30
[ $status -eq 0 ] && [ -f $RESULTS/5_5_recover.odb ] || fail "the recovery round"
extract_and_time 5_5_recover
stage=5_5_recover
gate $stage
verdict=$?
round=1
margin=$LP_HOLD_MARGIN_PS
while [ $verdict -eq 2 ] && [ $round -le $LP_HOLD_ROUNDS ]; do
  # the margin grows by the largest hold miss of the last layout, and 1 ps
  margin=$(python3 - "$LOGS/time_${stage}_slow.log" "$LOGS/time_${stage}_fast.log" "$margin" \
    "$LP_HOLD_GOAL_slow" "$LP_HOLD_GOAL_fast" <<'PY'
import re, sys
slow, fast, margin, goal_slow, goal_fast = sys.argv[1:]
miss = 0.0
for path, corner, goal in ((slow, "slow", goal_slow), (fast, "fast", goal_fast)):
    hold = float(re.search(rf"^LP TIME {corner} hold: ([-+][0-9.]+) ps", open(path).read(), re.M).group(1))
    miss = max(miss, float(goal) - hold)
print(f"{float(margin) + miss + 1.0:.1f}")
PY
)
  next=5_6_hold_$round
  echo "POST ROUTE: hold round $round on $stage with a margin of $margin ps"
  orfs run RUN_SCRIPT=$PWD/flow/lp/recover.tcl RUN_LOG_NAME_STEM=$next LP_ROUND=hold \
    LP_IN=$stage LP_IN_SPEF=$RESULTS/$stage.spef LP_OUT=$next LP_HOLD_MARGIN_PS=$margin > /dev/null
  status=$?
  grep -E '^RECOVER|^\[ERROR' $LOGS/$next.log | tail -10
  [ $status -eq 0 ] && [ -f $RESULTS/$next.odb ] || fail "hold round $round"
  extract_and_time $next
  stage=$next
  gate $stage
  verdict=$?
  round=$((round + 1))
done
[ $verdict -eq 0 ] || fail "$stage misses the goals of 1.2 (gate_$stage.log)"
cp $RESULTS/$stage.odb $RESULTS/6_1_fill.odb
cp $RESULTS/$stage.sdc $RESULTS/6_1_fill.sdc
echo $stage > $RESULTS/6_1_fill.stage
echo "POST ROUTE PASS: $stage is 6_1_fill.odb"
