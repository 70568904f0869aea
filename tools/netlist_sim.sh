#!/usr/bin/env bash
# Usage: tools/netlist_sim.sh --out DIR --top BENCH [--activity SAIF --activity-scope SCOPE --from NS] [--stop NS] FILE... [+PLUSARG...]
set -euo pipefail

# Times are given in ns and passed on in ticks of 1 ps.
ticks() {
  awk -v ns="$1" 'BEGIN { if (ns !~ /^[0-9]+(\.[0-9]*)?$/) exit 1; printf "%d\n", ns * 1000 + 0.5 }' \
    || { echo "netlist_sim: bad time $1" >&2; exit 2; }
}

out=""
top=""
activity=()
stop=()
files=()
plusargs=()
while [ $# -gt 0 ]; do
  case "$1" in
    --out) out=$2; shift 2 ;;
    --top) top=$2; shift 2 ;;
    --activity) activity+=(--activity "$2"); shift 2 ;;
    --from) activity+=(--activity-from "$(ticks "$2")"); shift 2 ;;
    --stop) stop=(-timeout "$(ticks "$2")"); shift 2 ;;
    --activity-scope) activity+=(--activity-scope "$2"); shift 2 ;;
    +*) plusargs+=("$1"); shift ;;
    *) files+=("$1"); shift ;;
  esac
done
if [ -z "$out" ] || [ -z "$top" ] || [ ${#files[@]} -eq 0 ]; then
  echo "netlist_sim: --out, --top and at least one source are needed" >&2
  exit 2
fi
for file in "${files[@]}"; do
  [ -f "$file" ] || { echo "netlist_sim: missing $file" >&2; exit 2; }
done
mkdir -p "$out"

# CELL MODELS
# The kit ships RVT models only, so the LVT and SLVT copies are made by renaming,
# with the primitives kept once. Flop and latch outputs get 10 ps, because the
# clock tree has no delay here and a deep leaf would otherwise capture the new
# value of a flop on a shallow one.
kit=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
cells=$out/cells.v
if [ ! -s "$cells" ] || [ "$0" -nt "$cells" ]; then
  models=("$kit"/asap7sc7p5t_{INVBUF,SIMPLE,AO,OA,SEQ}_RVT_*.v "$kit/empty.v")
  for model in "${models[@]}"; do
    [ -f "$model" ] || { echo "netlist_sim: missing kit model $model" >&2; exit 2; }
  done
  for flavor in R L SL; do
    for model in "${models[@]}"; do
      if [ "$flavor" = R ]; then
        cat "$model"
      else
        awk '/^primitive /{skip=1} !skip{print} /^endprimitive/{skip=0}' "$model"
      fi
    done | sed -E -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavor/g" \
      -e 's/^(\s*)buf \((QN?), (int_fwire_IQN?)\);/\1buf #(0.01) (\2, \3);/'
  done > "$cells.tmp"
  mv "$cells.tmp" "$cells"
fi

# RUN
# A run ended by --stop exits 1 and leaves "timeout" in status.txt.
rm -f "$out/status.txt"
poppy sim -nospecify -v "$cells" "${files[@]}" --top "$top" --seed 1 --threads 4 \
  --status "$out/status.txt" --status-ended \
  ${activity[@]+"${activity[@]}"} ${stop[@]+"${stop[@]}"} ${plusargs[@]+"${plusargs[@]}"}
