#!/bin/sh
# Murphi model run

set -eu

model=$1
name=$2
config=$3
expected=${4:-}
build=${MODEL_BUILD:-build/model}
threads=${MODEL_THREADS:-2}
run=$model-$name

if ! command -v rumur >/dev/null 2>&1; then
  echo "$run: rumur is not installed (apt-get install rumur)"
  exit 1
fi
mkdir -p "$build"

# set the configuration and generate the verifier
sed "s/^  CONFIG: 0;/  CONFIG: $config;/" "model/murphi/$model.m" > "$build/$run.m"
grep -q "^  CONFIG: $config;" "$build/$run.m"
echo "$run: generating and compiling the verifier"
rumur --quiet --deadlock-detection stuck --threads "$threads" --output "$build/$run.c" "$build/$run.m"
cc -O2 -mcx16 -o "$build/$run" "$build/$run.c" -lpthread

# run it and keep the log
echo "$run: checking, log in $build/$run.log"
start=$(date +%s)
status=0
"$build/$run" > "$build/$run.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$build/$run.log" | tail -n 1)

# compare with the expected outcome
if [ -z "$expected" ]; then
  if [ "$status" -eq 0 ] && grep -q "No error found" "$build/$run.log"; then
    echo "$run: PASS, $states states in $seconds s"
    exit 0
  fi
  echo "$run: FAIL (exit $status), see $build/$run.log"
  exit 1
fi
if [ "$status" -eq 1 ] && grep -q "$expected" "$build/$run.log"; then
  echo "$run: PASS, fails as expected ($expected) after $states states in $seconds s"
  exit 0
fi
echo "$run: FAIL, expected \"$expected\" (exit $status), see $build/$run.log"
exit 1
