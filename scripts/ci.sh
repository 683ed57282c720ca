#!/usr/bin/env bash
# Tricot-WUS CI steps
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-4}
logs=build/ci
rm -rf "$logs"
mkdir -p "$logs"
passed=0
failed=0
failures=""

# Record one step's verdict from its exit code
verdict() {
  local name=$1 code=$2
  if [ "$code" -eq 0 ]; then
    echo "ci: PASS $name"
    passed=$((passed + 1))
  else
    echo "ci: FAIL $name (exit $code, log $logs/$name.log)"
    tail -n 20 "$logs/$name.log" | sed 's/^/    /'
    failed=$((failed + 1))
    failures="$failures $name"
  fi
}

# Run a step in the foreground
step() {
  local name=$1
  shift
  echo "ci: running $name"
  "$@" > "$logs/$name.log" 2>&1
  verdict "$name" $?
}

# Start a step in the background
declare -A jobs
start() {
  local name=$1
  shift
  echo "ci: starting $name"
  ( "$@" > "$logs/$name.log" 2>&1 ) &
  jobs[$name]=$!
}

# Wait for a background step
finish() {
  local name=$1
  wait "${jobs[$name]}"
  verdict "$name" $?
}

# check the model and the committed cases
step model_checks python3 model/test_model.py
step cases_match_model python3 model/gen_cases.py --check

# place both levels while the function checks run
for level in wus_asap7 wus_sg13g2; do
  start "place_$level" make place LEVEL=$level THREADS=$threads
done

# run lock, design, bench, coverage and mutants on each level
for level in wus_asap7 wus_sg13g2; do
  step "function_$level" signoff run signoff/$level.toml --only lock,design,bench,coverage,mutants --out "$logs/signoff_function_$level"
done

# hold the placed designs to the floorplan and their constraints
for level in wus_asap7 wus_sg13g2; do
  finish "place_$level"
  if [ -f "build/$level/4_place.odb" ]; then
    step "floorplan_$level" make check-floorplan LEVEL=$level
    step "spares_$level" make check-spares LEVEL=$level
    step "stitch_$level" make stitch LEVEL=$level THREADS=$threads
    step "scan_flush_$level" make check-scan LEVEL=$level
    step "early_$level" signoff run signoff/$level.toml --early build/$level/5_stitch.odb --out "$logs/signoff_early_$level"
  else
    echo "ci: no placed database for $level"
    verdict "floorplan_$level" 1
    verdict "spares_$level" 1
    verdict "early_$level" 1
  fi
done

# check the leakage ECO level's constraints on its base level's placement
if [ -f build/wus_asap7/5_stitch.odb ]; then
  step early_wus_asap7_eco signoff run signoff/wus_asap7_eco.toml --early build/wus_asap7/5_stitch.odb --out "$logs/signoff_early_wus_asap7_eco"
else
  echo "ci: no stitched database for wus_asap7_eco"
  verdict early_wus_asap7_eco 1
fi

# summary line
echo "ci: failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
