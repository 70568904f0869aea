#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/unit_top
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
tests=("$@")
if [ ${#tests[@]} -eq 0 ]; then
  tests=(registers cases frames steady burst resets wake idle commit cases@5 resets@7)
fi
mkdir -p "$out"

{
  echo rtl/stap_pkg.sv
  ls rtl/*.sv | grep -v '^rtl/stap_pkg.sv$'
  ls tests/models/*.v
  echo tests/unit/top_smoke_tb.sv
} > "$out/files.f"

status=0
# TEST@SEED starts the design from random flop and latch values, whose
# assertions are left out because they would judge the state before reset.
for name in "${tests[@]}"; do
  test=${name%@*}
  start=()
  if [ "$test" != "$name" ]; then
    start=(--two-state="random:${name#*@}" --two-state-module stap --two-state-no-assert)
  fi
  log="$out/$name.log"
  if ! poppy sim -f "$out/files.f" \
      -v "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" -v "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
      --top top_smoke_tb --threads 4 --seed 1 "${start[@]}" "+test=$test" > "$log" 2>&1; then
    status=1
  fi
  if tail -n 1 "$log" | grep -q '^BENCH PASS$'; then
    echo "$name: pass"
  else
    echo "$name: FAIL (see $log)"
    grep -m 10 -E 'ERROR|Error|error|FAIL|Assert' "$log" || tail -n 5 "$log"
    status=1
  fi
done
exit $status
