#!/usr/bin/env bash
# Slice unit tests: lint, FP32 adder and BF16 rounding, slice smoke and latency tests
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=${BUILD_DIR:-build/rtl_slice/unit}
read -r -a verilator <<< "${VERILATOR:-verilator}"
jobs=${JOBS:-4}
mkdir -p "$build"

slice_files=(
  rtl/rcn_pkg.sv
  rtl/rcn_clock_gate.sv
  rtl/rcn_regfile_128x64.sv
  rtl/rcn_fp_flush.sv
  rtl/rcn_fp32_align.sv
  rtl/rcn_fp32_add.sv
  rtl/rcn_fp32_to_bf16.sv
  rtl/rcn_slice_lane.sv
  rtl/rcn_slice_store.sv
  rtl/rcn_slice_input.sv
  rtl/rcn_slice_bitmap.sv
  rtl/rcn_slice_accumulate.sv
  rtl/rcn_slice_output.sv
  rtl/rcn_slice.sv
  sim/ICGx2_ASAP7_75t_R.sv
  sim/fakeregfile_128x64.sv
)

passed=0
failed=0

step() {
  local name=$1
  shift
  echo "== $name"
  if "$@" > "$build/$name.log" 2>&1; then
    tail -n 3 "$build/$name.log"
    echo "   pass"
    passed=$((passed + 1))
  else
    tail -n 20 "$build/$name.log"
    echo "   FAIL (log in $build/$name.log)"
    failed=$((failed + 1))
  fi
}

# lint both lane counts
for lanes in 16 8; do
  step "lint_lanes$lanes" "${verilator[@]}" --lint-only -Wall -GLANES=$lanes --top-module rcn_slice \
    tests/unit/rcn_slice_lint.vlt "${slice_files[@]}"
done

# build and run the FP test
step fp_build "${verilator[@]}" --cc --exe --build -j "$jobs" -O2 --Mdir "$build/fp" \
  --top-module fp_unit_top -CFLAGS "-O2 -ffp-contract=off -I$root/tests/unit" \
  rtl/rcn_fp_flush.sv rtl/rcn_fp32_align.sv rtl/rcn_fp32_add.sv rtl/rcn_fp32_to_bf16.sv \
  tests/unit/fp_unit_top.sv tests/unit/fp_unit_test.cpp -o fp_unit_test
step fp_run "$build/fp/fp_unit_test" +seed=1 +count=2000000

# build and run the smoke test at both lane counts, from a random start state
for lanes in 16 8; do
  step "smoke_build_lanes$lanes" "${verilator[@]}" --cc --exe --build -j "$jobs" -O2 --assert \
    --x-assign unique --x-initial unique \
    --Mdir "$build/smoke$lanes" --top-module rcn_slice -GLANES=$lanes \
    -CFLAGS "-O2 -ffp-contract=off -I$root/tests/unit" \
    "${slice_files[@]}" tests/unit/slice_smoke_test.cpp -o slice_smoke_test
  for seed in 1 2 3; do
    step "smoke_lanes${lanes}_seed$seed" "$build/smoke$lanes/slice_smoke_test" +seed=$seed \
      +verilator+rand+reset+2 +verilator+seed+$seed
  done
done

# build and run the latency test at both lane counts
for lanes in 16 8; do
  step "latency_build_lanes$lanes" "${verilator[@]}" --cc --exe --build -j "$jobs" -O2 --assert \
    --x-assign unique --x-initial unique \
    --Mdir "$build/latency$lanes" --top-module rcn_slice -GLANES=$lanes \
    -CFLAGS "-O2 -I$root/tests/unit -DSLICE_LANES=$lanes" \
    "${slice_files[@]}" tests/unit/slice_latency_test.cpp -o slice_latency_test
  step "latency_lanes$lanes" "$build/latency$lanes/slice_latency_test" \
    +verilator+rand+reset+2 +verilator+seed+1
done

echo "slice unit tests: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
