#!/usr/bin/env bash
# Egress buffer depth at a raised reservation limit

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${1:-$root/build/egress_limit}
patch_file=$root/tests/egress_limit/limit128.patch
copy=$work/limit128
failed=0

# Run the errors run, which fills the egress buffer first, in both simulators with the bench's own targets. The
# optional second argument replaces the repository's RTL.
bench_run() {
  local name=$1
  local rtl_dir=${2:-}
  local files=()
  local target
  rm -rf "${work:?}/bench_$name"
  mkdir -p "$work/bench_$name"
  if [ -n "$rtl_dir" ]; then
    files=("BENCH_RTL=$rtl_dir/rcn_pkg.sv $(find "$rtl_dir" -maxdepth 1 -name '*.sv' ! -name rcn_pkg.sv | sort | tr '\n' ' ')")
  fi
  for target in bench-verilator bench-four-state; do
    echo "egress_limit: $name, make $target"
    if make -C "$root" --no-print-directory BUILD="$work/build" BENCH_DIR="$work/bench_$name" \
         BENCH_RUNS=errors "${files[@]}" "$target" > "$work/bench_$name/$target.log" 2>&1; then
      echo "egress_limit: $name, $target exited 0"
    else
      echo "egress_limit: $name, $target exited non-zero"
    fi
  done
}

# Every log of the errors run under a folder, one for each simulator
run_logs() {
  find "$1" -name errors.log | sort
}

# As the RTL stands: every simulator passes, and the assertion stays quiet
bench_run unpatched
logs=$(run_logs "$work/bench_unpatched")
if [ "$(echo "$logs" | grep -c .)" -ne 2 ]; then
  echo "egress_limit: FAIL, expected two run logs under $work/bench_unpatched, found: $logs"
  failed=1
fi
for log in $logs; do
  if [ "$(grep -v '^- ' "$log" | tail -1)" != "BENCH PASS" ]; then
    echo "egress_limit: FAIL, the run does not pass unpatched, see $log"
    failed=1
  elif grep -q 'buffer_depth' "$log"; then
    echo "egress_limit: FAIL, buffer_depth reported unpatched, see $log"
    failed=1
  else
    echo "egress_limit: unpatched PASS ($log)"
    grep '^FIGURE' "$log" | sed 's/^/egress_limit:   /'
  fi
done

# Reservation limit at 128, in a copy of the RTL
echo "egress_limit: copying rtl/ to $copy and applying $(basename "$patch_file")"
rm -rf "${copy:?}"
mkdir -p "$copy"
cp -r "$root/rtl" "$copy/rtl"
patch -d "$copy" -p1 --quiet < "$patch_file"
grep -n 'RESERVE_LIMIT =' "$copy/rtl/rcn_allocator.sv" | sed 's/^/egress_limit:   /'
bench_run limit128 "$copy/rtl"
logs=$(run_logs "$work/bench_limit128")
if [ "$(echo "$logs" | grep -c .)" -ne 2 ]; then
  echo "egress_limit: FAIL, expected two run logs under $work/bench_limit128, found: $logs"
  failed=1
fi
for log in $logs; do
  if grep -q 'u_merge\.buffer_depth' "$log"; then
    echo "egress_limit: limit 128, buffer_depth fired ($log)"
    grep -m 4 -B 1 'u_merge\.buffer_depth' "$log" | sed 's/^/egress_limit:   /'
    grep '^FIGURE\|^BENCH' "$log" | sed 's/^/egress_limit:   /' || true
  else
    echo "egress_limit: FAIL, buffer_depth did not fire with the limit at 128, see $log"
    failed=1
  fi
done

if [ $failed -ne 0 ]; then
  echo "egress_limit: FAIL"
  exit 1
fi
echo "egress_limit: PASS"
