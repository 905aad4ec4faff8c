#!/usr/bin/env bash
# Builds prach_tb and prach_gate_tb with Verilator into build/tb/ and runs every case on both, or the named ones.
#   tb/run.sh                       all runs
#   tb/run.sh reset stalls          runs whose plusargs mention these cases
#   tb/run.sh long                  the long run, which the first form leaves out
#   tb/run.sh --out DIR [CASE...]   the same, built and logged in DIR
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/tb
if [[ ${1:-} == --out ]]; then
  out=$2
  shift 2
fi

runs=(
  "+test=workload"
  "+test=extremes"
  "+test=ties"
  "+test=zones"
  "+test=errors"
  "+test=sweeps"
  "+test=reset"
  "+test=stalls"
  "+test=stalls +seed=2"
  "+test=idle"
)

# the long run takes about 6.8 million cycles, so it goes only by name
[[ $# -gt 0 ]] && runs+=("+test=long")

mkdir -p "$out"
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
models="sim/fakeram_256x128.sv sim/fakeregfile_64x64.sv sim/ICGx1_ASAP7_75t_L.sv"

# the gate bench wraps prach_tb and also watches the clock-gate enables inside the design
for top in prach_tb prach_gate_tb; do
  sources="tb/prach_tb.sv"
  [[ $top == prach_gate_tb ]] && sources="$sources tb/prach_gate_probe.sv tb/prach_gate_tb.sv"
  if ! verilator --binary --timing -Wno-fatal -j 3 --top-module $top \
      --Mdir "$out/$top" -o $top $files $models $sources > "$out/$top.build.log" 2>&1; then
    tail -30 "$out/$top.build.log"
    echo "build failed, see $out/$top.build.log"
    exit 1
  fi
done

status=0
total=0
for args in "${runs[@]}"; do
  if [[ $# -gt 0 ]]; then
    wanted=0
    for name in "$@"; do [[ $args == *"test=$name"* ]] && wanted=1; done
    [[ $wanted == 1 ]] || continue
  fi
  for top in prach_tb prach_gate_tb; do
    name=$(echo "${args//+/}" | tr ' ' ',')
    [[ $top == prach_gate_tb ]] && name="gates:$name"
    log="$out/$name.log"
    start=$(date +%s.%N)
    "$out/$top/$top" $args +period_ns=0.8138 > "$log" 2>&1
    code=$?
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    total=$(echo "$total + $seconds" | bc)

    # verilator's own closing lines start with "- "
    last=$(grep -v '^- ' "$log" | tail -1)
    figures=$(grep '^FIGURE' "$log" | cut -d' ' -f2- | tr '\n' ' ')
    if [[ $code != 0 || $last != "BENCH PASS" ]] || grep -q 'BENCH FAIL' "$log"; then
      status=1
    fi
    printf '%-30s %6.2f s  %-40s %s\n' "$name" "$seconds" "$last" "$figures"
  done
done
printf 'all runs %.2f s\n' "$total"
exit $status
