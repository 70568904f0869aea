#!/usr/bin/env bash
# Builds the covariance lane's own testbench with poppy's Verilator interface and runs the
# plusargs of its [[extra_bench]] entry. Arguments pick runs whose name contains them;
# BENCH_ARGS adds plusargs to every run (for example +corrupt=40).
set -euo pipefail
cd "$(dirname "$0")/.."

config=${LANE_CONFIG:-signoff/stap_cov_lane.toml}
out=${BENCH_OUT:-build/lanebench/run}
mkdir -p "$out"

read_bench() {
  python3 - "$config" "$1" <<'EOF'
import shlex, sys, tomllib
bench = next(entry for entry in tomllib.load(open(sys.argv[1], "rb"))["extra_bench"]
             if entry["top"] == "stap_cov_lane_tb")
if sys.argv[2] == "sources":
    print(" ".join(bench["files"]))
elif sys.argv[2] == "top":
    print(bench["top"])
else:
    for words in bench["plusargs"]:
        print(",".join(word[1:] for word in shlex.split(words)) + "\t" + words)
EOF
}

# shellcheck disable=SC2046
poppy verilate --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  -j 4 --top-module "$(read_bench top)" --Mdir "$out/obj" -o bench -CFLAGS -O1 \
  $(read_bench sources) > "$out/build.log" 2>&1 || {
  grep -m 10 -E '%Error' "$out/build.log" || tail -n 20 "$out/build.log"
  exit 1
}

status=0
while IFS=$'\t' read -r name args; do
  if [ $# -gt 0 ]; then
    wanted=0
    for pick in "$@"; do
      case "$name" in *"$pick"*) wanted=1 ;; esac
    done
    [ $wanted -eq 1 ] || continue
  fi
  log="$out/$(echo "$name" | tr -c 'A-Za-z0-9=,.\n-' '_').log"
  # shellcheck disable=SC2086
  "$out/obj/bench" ${BENCH_ARGS:-} $args +period_ns=1.017 > "$log" 2>&1 || true
  if [ "$(grep -v -E '^(- |$)' "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    printf '%-50s pass  %s\n' "$name" "$(grep -m 1 'results checked' "$log")"
  else
    printf '%-50s FAIL\n' "$name"
    grep -m 3 -E 'BENCH FAIL|%Error' "$log" | sed 's/^/    /'
    status=1
  fi
done < <(read_bench runs)
exit $status
