#!/usr/bin/env bash
# Usage: tools/netlist_json.sh TOP NETLIST JSON
set -euo pipefail
top=${1:?top module}
netlist=${2:?netlist}
json=${3:?output}
[ -f "$netlist" ] || { echo "netlist_json: missing $netlist" >&2; exit 2; }

# The slow libraries of every threshold, as in synthesis, with the memories kept as instances.
nldm=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/lib/NLDM
libraries=()
for vt in RVT LVT SLVT; do
  for group in INVBUF SIMPLE AO OA SEQ; do
    libraries+=(--lib "$(ls "$nldm"/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib* | sort | head -n 1)")
  done
done
mkdir -p "$(dirname "$json")"
gatesyn json "${libraries[@]}" --macro-lib "$nldm/fakeram_256x64.lib" --macro-lib "$nldm/fakeregfile_64x64.lib" \
  --top "$top" -o "$json" "$netlist"
