#!/usr/bin/env bash
# Unit benches of the FMA, the reciprocal square root and the solve engine.
# Usage: tools/unit_fp.sh [fma|rsqrt|solve ...]   (default: all)
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD_DIR:-$root/build/unit_fp}
seed=${SEED:-1}
fma_random=${FMA_RANDOM:-24000}
rsqrt_random=${RSQRT_RANDOM:-20000}
problems=${PROBLEMS:-300}
mkdir -p "$build"
cd "$build" || exit 1

rtl=$root/rtl
unit=$root/tests/unit
model=$root/model/stap_model.py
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

# Each bench runs three times: in the simulator, where it must pass; with one
# expected bit flipped, where it must fail; and built by Verilator as the
# sign-off flow builds it, where it must pass again.
run_bench() {
  local name=$1
  local flip=$2
  shift 2
  local sources=()
  local plusargs=()
  for word in "$@"; do
    case $word in
      +*) plusargs+=("$word") ;;
      *) sources+=("$word") ;;
    esac
  done

  local log=$build/$name.log
  if poppy sim --timescale 1ns/1ps --seed "$seed" --threads 1 --top "$name" "${sources[@]}" "${plusargs[@]}" > "$log" 2>&1 \
      && grep -q "^PASS" "$log"; then
    pass "$name"
  else
    fail "$name (see $log)"
  fi
  grep -E "^(PASS|FAIL|solve cycles)" "$log" | head -n 5

  if poppy sim --timescale 1ns/1ps --seed "$seed" --threads 1 --top "$name" "${sources[@]}" "${plusargs[@]}" "+flip=$flip" \
      > "$log.flip" 2>&1 || ! grep -q "^FAIL" "$log.flip"; then
    fail "$name passed with a wrong expected value (see $log.flip)"
  else
    pass "$name fails on a wrong expected value"
  fi

  local dir=$build/verilator_$name
  rm -rf "$dir"
  if ! verilator --binary --timing --timescale 1ns/1ps -j 4 --top-module "$name" -Mdir "$dir" "${sources[@]}" \
      > "$dir.build.log" 2>&1; then
    fail "$name under Verilator: build (see $dir.build.log)"
    return
  fi
  if "$dir/V$name" "${plusargs[@]}" > "$dir.log" 2>&1 && grep -q "^PASS" "$dir.log"; then
    pass "$name under Verilator"
  else
    fail "$name under Verilator (see $dir.log)"
  fi
}

for bench in ${*:-fma rsqrt solve}; do
  case $bench in
    fma)
      python3 "$model" fma-vectors "$fma_random" "$seed" > fma.txt || { fail "fma vectors"; continue; }
      run_bench fma_tb 100 "$rtl/stap_fma.sv" "$unit/fma_tb.sv" +vectors=fma.txt +count="$(wc -l < fma.txt)"
      ;;
    rsqrt)
      python3 "$model" rsqrt-vectors "$rsqrt_random" "$seed" > rsqrt.txt || { fail "rsqrt vectors"; continue; }
      run_bench rsqrt_tb 100 "$rtl/stap_rsqrt.sv" "$unit/rsqrt_tb.sv" +vectors=rsqrt.txt +count="$(wc -l < rsqrt.txt)"
      ;;
    solve)
      python3 "$model" solve-vectors "$problems" "$seed" > solve.txt || { fail "solve vectors"; continue; }
      run_bench solve_tb 1 "$rtl/stap_fma.sv" "$rtl/stap_rsqrt.sv" "$rtl/stap_solve.sv" "$unit/solve_tb.sv" \
        +vectors=solve.txt +count="$problems" +pivot_min=20
      ;;
    *)
      fail "unknown bench $bench"
      ;;
  esac
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
