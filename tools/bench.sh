#!/usr/bin/env bash
# Builds the top-level testbench with poppy's Verilator interface and runs the
# runs that design.json lists. Arguments pick runs whose name contains them;
# BENCH_ARGS adds plusargs to every run (for example +corrupt=100 or +trace).
set -euo pipefail
cd "$(dirname "$0")/.."

design=${DESIGN:-design.json}
out=${BENCH_OUT:-build/tb/run}
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
mkdir -p "$out"

read_design() {
  python3 - "$design" "$1" <<'EOF'
import json, shlex, sys
design = json.load(open(sys.argv[1]))
what = sys.argv[2]
bench = design["bench"]
if what == "sources":
    models = [model for macro in design.get("macros") or [] for model in [macro["model"]] if isinstance(macro, dict)]
    print(" ".join(design["files"] + models + bench["files"]))
elif what == "runs":
    period = design["clocks"][0]["period_ns"]
    for words in bench["plusargs"]:
        name = ",".join(word[1:] for word in shlex.split(words))
        print(f"{name}\t{words} +period_ns={period:g}")
EOF
}

poppy verilate --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j 4 \
  --top-module "$(python3 -c "import json; print(json.load(open('$design'))['bench']['top'])")" \
  --Mdir "$out/obj" -o bench -CFLAGS -O1 \
  -v "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" $(read_design sources) > "$out/build.log" 2>&1 || {
  grep -m 10 -E '%Error|Error' "$out/build.log" || tail -n 20 "$out/build.log"
  exit 1
}

status=0
total=0
while IFS=$'\t' read -r name args; do
  if [ $# -gt 0 ]; then
    wanted=0
    for pick in "$@"; do
      case "$name" in *"$pick"*) wanted=1 ;; esac
    done
    [ $wanted -eq 1 ] || continue
  fi
  log="$out/$(echo "$name" | tr -c 'A-Za-z0-9=,.\n-' '_').log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$out/obj/bench" +verilator+seed+1 ${BENCH_ARGS:-} $args > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  total=$(echo "$total + $seconds" | bc)
  verdict=$(grep -v -E '^(FIGURE |- )' "$log" | grep -v '^$' | tail -n 1)
  if [ "$verdict" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    printf '%-60s pass  %5.1f s  %s\n' "$name" "$seconds" "$(grep '^FIGURE' "$log" | tr '\n' ' ')"
  else
    printf '%-60s FAIL  %5.1f s\n' "$name" "$seconds"
    grep -m 3 -E 'BENCH FAIL|%Error|Assertion' "$log" | sed 's/^/    /'
    status=1
  fi
done < <(read_design runs)
printf 'all runs: %.1f s\n' "$total"
exit $status
