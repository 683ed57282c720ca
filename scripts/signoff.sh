#!/usr/bin/env bash
# Tricot-WUS sign-off of every level
set -uo pipefail
cd "$(dirname "$0")/.."

# Extra options of the sign-off command, such as --record to renew
# runs/signoff.csv from this run's figures
SIGNOFF_OPTIONS=${SIGNOFF_OPTIONS:-}
logs=build/signoff_logs
rm -rf "$logs"
mkdir -p "$logs"
summary=$logs/summary.txt
failed=$logs/failed
: > "$summary"

# Record one verdict, and fail the run
verdict() {
  local key=$1 code=$2 detail=$3
  if [ "$code" -eq 0 ]; then
    echo "signoff: PASS $key $detail" | tee -a "$summary"
  else
    echo "signoff: FAIL $key $detail" | tee -a "$summary"
    touch "$failed"
  fi
}

# Decide whether signoff/pending names every failed item of an own check's
# log. Only a check that reports items by key can be pending: every run
# that the log opens with "NAME: checking" must close with its count of
# failed items, every FAIL line must carry a key, and each key must stand
# in signoff/pending as LEVEL.NAME.KEY. A crash, an unkeyed failure or an
# unlisted item fails the check.
pending_items() {
  local level=$1 name=$2 log=$3
  local started ended counted failures keyed keys key unlisted=""
  started=$(grep -c "^$name: checking " "$log")
  ended=$(grep -cE "^$name: ([0-9]+ failed|no failed) items " "$log")
  counted=$(sed -nE "s/^$name: ([0-9]+) failed items .*/\1/p" "$log" | awk '{sum += $1} END {print sum + 0}')
  failures=$(grep -c "^FAIL" "$log")
  keyed=$(grep -cE '^FAIL  [A-Za-z0-9_.]+  ' "$log")
  keys=$(sed -nE 's/^FAIL  ([A-Za-z0-9_.]+)  .*/\1/p' "$log" | sort -u)
  if [ "$started" -eq 0 ] || [ "$started" -ne "$ended" ]; then
    echo "not pending: $ended of $started runs ended"
    return 1
  fi
  if [ "$failures" -eq 0 ] || [ "$failures" -ne "$counted" ] || [ "$failures" -ne "$keyed" ]; then
    echo "not pending: $failures FAIL lines, $keyed with a key, $counted failed items counted"
    return 1
  fi
  for key in $keys; do
    awk -v key="$level.$name.$key" '$1 == key {found = 1} END {exit !found}' signoff/pending || unlisted="$unlisted $key"
  done
  if [ -n "$unlisted" ]; then
    echo "not pending:$unlisted"
    return 1
  fi
  echo "pending:" $keys
}

build() {
  local level=$1
  echo "signoff: building $level"
  make views LEVEL=$level > "$logs/$level.build.log" 2>&1
  local code=$?
  verdict "$level.build" $code "log $logs/$level.build.log"
  return $code
}

own() {
  local level=$1 name=$2
  shift 2
  local log=$logs/$level.$name.log items
  echo "signoff: $level $name"
  if env LEVEL=$level "$@" > "$log" 2>&1; then
    verdict "$level.$name" 0 "log $log"
  elif items=$(pending_items $level $name "$log"); then
    echo "signoff: FAIL $level.$name ($items) log $log" | tee -a "$summary"
  else
    verdict "$level.$name" 1 "($items) log $log"
  fi
}

# Run the sign-off command on a built level, then the project's own checks.
# The ECO level is checked with its base level's settings and constraints,
# on its own netlist, database and parasitics, and the scan chains that the
# base level stitched.
check() {
  local level=$1
  local out=build/$level
  local base=${level%_eco}
  echo "signoff: signoff run signoff/$level.toml"
  signoff run "signoff/$level.toml" -j 6 --out "build/signoff/$level" $SIGNOFF_OPTIONS > "$logs/$level.signoff.log" 2>&1
  local code=$?
  local line
  line=$(grep -E '^SIGNOFF (PASS|OPEN|FAIL|ERROR|PARTIAL)' "$logs/$level.signoff.log" | tail -n 1)
  [ -z "$line" ] && code=2
  echo "signoff: $level: ${line:-no verdict} (exit $code)" | tee -a "$summary"
  [ $code -ne 0 ] && touch "$failed"

  own $level check_scan LEVEL=$base NETLIST=$out/views/$level.v CHAINS=build/$base/5_stitch.chains WORK=$out/check_scan scripts/check_scan
  own $level check_reset LEVEL=$base NETLIST=$out/views/$level.v WORK=$out/check_reset scripts/check_reset
  own $level check_floorplan LEVEL=$base DATABASE=$out/final.odb make --no-print-directory check-floorplan-only
  own $level check_spares LEVEL=$base DATABASE=$out/final.odb make --no-print-directory check-spares-only
  own $level check_clocks LEVEL=$base DATABASE=$out/final.odb VIEWS=$out/views VIEW_LEVEL=$level make --no-print-directory check-clocks-only
  own $level check_views make --no-print-directory check-views-only
  case $level in
    wus_asap7*) own $level check_vt_mix DATABASE=$out/final.odb scripts/check_vt_mix ;;
    wus_sg13g2) own $level check_top_metal2 GDS=$out/final.gds ${PYTHON_EXE:-python3} scripts/check_top_metal2 ;;
  esac
}

# Take each level from its build to its checks as soon as its inputs are
# there. The leakage-recovery ECO starts from the closed ASAP7 database, so
# it is built once wus_asap7 is, while wus_asap7 is being checked.
(
  build wus_sg13g2 && check wus_sg13g2
) &
sg13g2=$!
(
  if build wus_asap7; then
    check wus_asap7 &
    if build wus_asap7_eco; then
      check wus_asap7_eco
    fi
    wait
  else
    verdict "wus_asap7_eco.build" 1 "not built, because wus_asap7 was not"
  fi
) &
asap7=$!
wait $sg13g2 $asap7

echo "signoff: summary in $summary"
cat "$summary"
[ ! -e "$failed" ]
