#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD_DIR:-$root/build/unit_data}
seed=${SEED:-1}
records=${RECORDS:-150}
mkdir -p "$build"
cd "$build" || exit 1

passed=0
failed=0

pass() {
  echo "PASS $1"
  passed=$((passed + 1))
}

fail() {
  echo "FAIL $1"
  failed=$((failed + 1))
}

# Runs one bench twice: as given, where it must pass, and with +wrong=1, where one expected
# value is corrupted and it must fail.
run_bench() {
  local name=$1
  shift
  local log=$build/$name.log
  if poppy sim --timescale 1ns/1ps --seed "$seed" --threads 1 "$@" > "$log" 2>&1 && grep -q "^$name PASSED" "$log"; then
    pass "$name"
  else
    fail "$name (see $log)"
  fi
  tail -n 2 "$log"

  if poppy sim --timescale 1ns/1ps --seed "$seed" --threads 1 "$@" +wrong=1 > "$log.wrong" 2>&1 || ! grep -q "FAILED" "$log.wrong"; then
    fail "$name did not fail on a wrong expected value (see $log.wrong)"
  else
    pass "$name fails on a wrong expected value"
  fi
}

# Same bench under Verilator, as the sign-off build runs it.
run_verilator() {
  local label=$1
  local top=$2
  shift 2
  local dir=$build/verilator_$label
  local sources=()
  local plusargs=()
  for word in "$@"; do
    case $word in
      +*) plusargs+=("$word") ;;
      *) sources+=("$word") ;;
    esac
  done
  rm -rf "$dir"
  if ! verilator --binary --timing --timescale 1ns/1ps -j 4 --top-module "$top" -Mdir "$dir" "${sources[@]}" > "$dir.build.log" 2>&1; then
    fail "$label under Verilator: build (see $dir.build.log)"
    return
  fi
  if "$dir/V$top" +verilator+seed+"$seed" "${plusargs[@]}" > "$dir.log" 2>&1 && grep -q "^$top PASSED" "$dir.log"; then
    pass "$label under Verilator"
  else
    fail "$label under Verilator (see $dir.log)"
  fi
}

rtl=$root/rtl
unit=$root/tests/unit
model=$root/model/stap_model.py
benches=${*:-cov_lane wapply axis_out}

for bench in $benches; do
  case $bench in
    cov_lane)
      python3 "$model" cov-vectors "$records" "$seed" > cov.hex || { fail "cov vectors"; continue; }
      args=("$rtl/stap_pkg.sv" "$rtl/stap_cov_lane.sv" "$unit/cov_lane_tb.sv" +vectors=cov.hex +records="$records")
      run_bench cov_lane_tb --top cov_lane_tb "${args[@]}"
      run_verilator cov_lane_tb cov_lane_tb "${args[@]}"

      # The lane count is a package parameter, so the bench also runs on a copy set to three lanes.
      sed 's/LANES = [0-9]*;/LANES = 3;/' "$rtl/stap_pkg.sv" > stap_pkg_lanes3.sv
      if grep -q "LANES = 3;" stap_pkg_lanes3.sv; then
        args[0]=$build/stap_pkg_lanes3.sv
        run_verilator cov_lane_tb_lanes3 cov_lane_tb "${args[@]}"
      else
        fail "cov_lane_tb at three lanes: package not rewritten"
      fi
      ;;
    wapply)
      python3 "$model" wapply-vectors "$records" "$seed" > wapply.hex || { fail "wapply vectors"; continue; }
      args=("$rtl/stap_wapply.sv" "$rtl/stap_axis_out.sv" "$unit/wapply_tb.sv" +vectors=wapply.hex +records="$records")
      run_bench wapply_tb --top wapply_tb "${args[@]}"
      run_verilator wapply_tb_latency5 wapply_tb "${args[@]}" +latency=5
      ;;
    axis_out)
      args=("$rtl/stap_axis_out.sv" "$unit/axis_out_tb.sv")
      run_bench axis_out_tb --top axis_out_tb "${args[@]}"
      run_verilator axis_out_tb axis_out_tb "${args[@]}"
      ;;
    *)
      fail "unknown bench $bench"
      ;;
  esac
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
