#!/bin/sh
# Lint the top, then build and run its smoke test in Verilator.
# SLICE_RTL names the slice sources (default: the slice RTL in rtl/).
set -e
cd "$(dirname "$0")/../.."

out=build/unit/node_smoke
slice_rtl=${SLICE_RTL:-$(ls rtl/rcn_slice*.sv rtl/rcn_fp*.sv 2>/dev/null)}
models="sim/ICGx2_ASAP7_75t_R.sv sim/fakeram_256x64.sv sim/fakeregfile_128x64.sv"
top_rtl="rtl/rcn_pkg.sv $(ls rtl/rcn_*.sv | grep -v -e rcn_pkg.sv -e rcn_slice -e rcn_fp)"
mkdir -p "$out"

echo "linting rcn_node"
verilator --lint-only -Wall --top-module rcn_node \
  tests/unit/rcn_node_lint.vlt tests/unit/rcn_slice_lint.vlt \
  $models $top_rtl $slice_rtl

echo "building the smoke test"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
  --top-module rcn_node_smoke_tb --Mdir "$out" -o smoke \
  $models $top_rtl $slice_rtl tests/unit/rcn_node_smoke_tb.sv > "$out/build.log" 2>&1 \
  || { tail -30 "$out/build.log"; exit 1; }

echo "running the smoke test"
"$out/smoke" | tee "$out/run.log"
grep -q "^SMOKE PASS" "$out/run.log"
