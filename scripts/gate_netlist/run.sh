#!/usr/bin/env bash
# usage: scripts/gate_netlist/run.sh NETLIST [OUT_DIR] [RUN...]
# Runs the gate bench on a netlist, with every run of the design file or the named
# ones. GATE_DESIGN names the design file (design.json) and GATE_BENCH the folder
# of the benches (tb).
set -uo pipefail
cd "$(dirname "$0")/../.."

fail() {
  echo "GATE NETLIST FAIL: $*"
  exit 1
}

[[ $# -ge 1 ]] || fail "usage: scripts/gate_netlist/run.sh NETLIST [OUT_DIR] [RUN...]"
netlist=$1
out=${2:-build/checks/gate_netlist}
shift $(( $# >= 2 ? 2 : 1 ))
jobs=${GATE_JOBS:-10}
design=${GATE_DESIGN:-design.json}
bench_dir=${GATE_BENCH:-tb}

for tool in python3 verilator timeout xargs; do
  command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done
[[ -f $netlist ]] || fail "$netlist is missing"
models="sim/fakeram_256x128.sv sim/fakeregfile_64x64.sv"
bench="$bench_dir/prach_tb.sv $bench_dir/prach_gate_probe.sv $bench_dir/prach_gate_tb.sv"
for file in $models $bench; do
  [[ -f $file ]] || fail "$file is missing"
done

rm -rf "$out"
mkdir -p "$out"
echo "gates: netlist $netlist, bench $bench_dir, runs of $design"

timeout 120 python3 scripts/scan_shift/prepare.py --models "$netlist" "$out" || fail "no cell models for $netlist"

python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$design" > "$out/runs.all" \
  || fail "$design could not be read"
if [[ $# -gt 0 ]]; then
  : > "$out/runs.txt"
  for name in "$@"; do
    grep -E -- "^\+test=$name( \+cases=[^ ]*)?$" "$out/runs.all" >> "$out/runs.txt" || fail "no run +test=$name in $design"
  done
else
  cp "$out/runs.all" "$out/runs.txt"
fi

# the kit's clock gate model replaces the RTL's, so the probe binds to the cells of the netlist
timeout 2400 verilator --binary --timing -Wno-fatal -j "$jobs" --top-module prach_gate_tb --Mdir "$out/obj" -o prach_gate_tb \
  "$out/cells.v" "$netlist" $models $bench > "$out/build.log" 2>&1 \
  || fail "verilator did not build the gate bench, see $out/build.log"

# one process a run, each on one thread
run_one() {
  args=$1
  out=$2
  name=$(echo "${args//+/}" | tr ' /' ',_')
  log="$out/$name.log"
  # shellcheck disable=SC2086
  timeout 3600 "$out/obj/prach_gate_tb" $args +period_ns=0.8138 > "$log" 2>&1
  code=$?
  last=$(grep -v '^- ' "$log" | tail -1)
  verdict=pass
  if [[ $code != 0 || $last != "BENCH PASS" ]] || grep -q 'BENCH FAIL' "$log"; then
    verdict=fail
  elif ! grep -q '^gates: 12 clock gates with 4 lanes' "$log"; then
    verdict="fail (no count of the twelve clock gates)"
  fi
  printf 'gates: %-24s %s, %s\n' "$name" "$verdict" "$(grep -m1 '^FIGURE cycles' "$log" || echo 'no cycle count')"
  grep -m3 '^error' "$log"
}
export -f run_one
tr '\n' '\0' < "$out/runs.txt" | xargs -0 -P "$jobs" -I{} bash -c 'run_one "$1" "$2"' _ {} "$out" | tee "$out/summary.txt"

runs=$(wc -l < "$out/runs.txt")
passed=$(grep -c '^gates: .* pass, ' "$out/summary.txt")
[[ $runs -gt 0 && $passed == "$runs" ]] || fail "$passed of $runs runs passed"
echo "GATE NETLIST PASS: $runs runs"
