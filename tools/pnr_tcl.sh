#!/usr/bin/env bash
# Usage: tools/pnr_tcl.sh SCRIPT [LOG]
set -euo pipefail
script=${1:?a Tcl script is needed}
log=${2:-/dev/null}
mkdir -p "$(dirname "$log")"
exec timeout "${PNR_TIMEOUT:-3600}" laypnr -threads "${TOOL_THREADS:?the thread count TOOL_THREADS is unset}" -no_splash -exit -log "$log" "$script"
