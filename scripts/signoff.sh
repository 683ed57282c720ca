#!/usr/bin/env bash
# Tricot-WUS sign-off of every level
set -uo pipefail
cd "$(dirname "$0")/.."

levels="wus_asap7 wus_sg13g2"

# Extra options of the sign-off command, such as --record to renew
# runs/signoff.csv from this run's figures
SIGNOFF_OPTIONS=${SIGNOFF_OPTIONS:-}
logs=build/signoff_logs
rm -rf "$logs"
mkdir -p "$logs"
summary=$logs/summary.txt
: > "$summary"
status=0

# Record one verdict, and fail the run unless signoff/pending lists it
verdict() {
  local key=$1 code=$2 detail=$3
  if [ "$code" -eq 0 ]; then
    echo "signoff: PASS $key $detail" | tee -a "$summary"
  elif grep -q "^$key[[:space:]]" signoff/pending; then
    echo "signoff: FAIL $key (pending) $detail" | tee -a "$summary"
  else
    echo "signoff: FAIL $key (not pending) $detail" | tee -a "$summary"
    status=1
  fi
}

# Build every level to its hand-off views, side by side
declare -A builds
for level in $levels; do
  echo "signoff: building $level"
  make views LEVEL=$level > "$logs/$level.build.log" 2>&1 &
  builds[$level]=$!
done
built=""
for level in $levels; do
  wait "${builds[$level]}"
  code=$?
  verdict "$level.build" $code "log $logs/$level.build.log"
  [ $code -eq 0 ] && built="$built $level"
done

# Build the leakage-recovery ECO on the closed ASAP7 database
case " $built " in
  *" wus_asap7 "*)
    echo "signoff: building wus_asap7_eco"
    make views LEVEL=wus_asap7_eco > "$logs/wus_asap7_eco.build.log" 2>&1
    code=$?
    verdict "wus_asap7_eco.build" $code "log $logs/wus_asap7_eco.build.log"
    [ $code -eq 0 ] && built="$built wus_asap7_eco"
    ;;
  *)
    verdict "wus_asap7_eco.build" 1 "not built, because wus_asap7 was not"
    ;;
esac

# Run the sign-off command on each built level, side by side
declare -A runs
for level in $built; do
  echo "signoff: signoff run signoff/$level.toml"
  signoff run "signoff/$level.toml" -j 6 --out "build/signoff/$level" $SIGNOFF_OPTIONS > "$logs/$level.signoff.log" 2>&1 &
  runs[$level]=$!
done
for level in $built; do
  wait "${runs[$level]}"
  code=$?
  line=$(grep -E '^SIGNOFF (PASS|OPEN|FAIL|ERROR|PARTIAL)' "$logs/$level.signoff.log" | tail -n 1)
  [ -z "$line" ] && code=2
  echo "signoff: $level: ${line:-no verdict} (exit $code)" | tee -a "$summary"
  [ $code -ne 0 ] && status=1
done

# Run the project's own checks on each built level
own() {
  local level=$1 name=$2
  shift 2
  echo "signoff: $level $name"
  env LEVEL=$level "$@" > "$logs/$level.$name.log" 2>&1
  verdict "$level.$name" $? "log $logs/$level.$name.log"
}
# The ECO level is checked with its base level's settings and constraints,
# on its own netlist, database and parasitics, and the scan chains that the
# base level stitched
for level in $built; do
  out=build/$level
  base=${level%_eco}
  own $level check_scan LEVEL=$base NETLIST=$out/views/$level.v CHAINS=build/$base/5_stitch.chains WORK=$out/check_scan scripts/check_scan
  own $level check_reset LEVEL=$base NETLIST=$out/views/$level.v WORK=$out/check_reset scripts/check_reset
  own $level check_floorplan LEVEL=$base DATABASE=$out/final.odb make --no-print-directory check-floorplan-only
  own $level check_clocks LEVEL=$base DATABASE=$out/final.odb VIEWS=$out/views VIEW_LEVEL=$level make --no-print-directory check-clocks-only
  own $level check_views make --no-print-directory check-views-only
  case $level in
    wus_asap7*) own $level check_vt_mix DATABASE=$out/final.odb scripts/check_vt_mix ;;
    wus_sg13g2) own $level check_top_metal2 GDS=$out/final.gds ${PYTHON_EXE:-python3} scripts/check_top_metal2 ;;
  esac
done

echo "signoff: summary in $summary"
cat "$summary"
exit $status
