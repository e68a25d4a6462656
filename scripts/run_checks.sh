#!/usr/bin/env bash
# ======================================================================
# run_checks.sh: the checks that run on every landing
# ======================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

LOGS=build/ci
mkdir -p "$LOGS"
passed=0
failed=0
failures=()

# Run one check, keep its log, count the result
check() {
  local name=$1
  shift
  local start=$SECONDS
  printf '%-28s ' "$name"
  if "$@" >"$LOGS/$name.log" 2>&1; then
    passed=$((passed + 1))
    printf 'pass  %4d s\n' $((SECONDS - start))
  else
    failed=$((failed + 1))
    failures+=("$name")
    printf 'FAIL  %4d s\n' $((SECONDS - start))
    tail -n 40 "$LOGS/$name.log" | sed 's/^/    /'
  fi
}

# Thread counts are pinned: the top's mutant runs take ten threads beside
# the sequential checks, which take four, within the machine's fifteen cores.
BACKGROUND_THREADS=10
THREADS=4

# Sign-off of a level over some checks; its verdict line must be PASS or PARTIAL
signoff_only() {
  local config=$1 only=$2 out=$3 threads=${4:-$THREADS}
  signoff run "$config" --only "$only" --out "$out" -j "$threads"
}

signoff_early() {
  local config=$1 database=$2 out=$3
  signoff run "$config" --early "$database" --out "$out" -j "$THREADS"
}

# A long check runs beside the others; its result is counted by finish
start_background() {
  local name=$1
  shift
  ( start=$SECONDS
    "$@" >"$LOGS/$name.log" 2>&1
    echo "$? $((SECONDS - start))" >"$LOGS/$name.status" ) &
  background_names+=("$name")
}

finish_background() {
  local name status seconds
  wait
  for name in "${background_names[@]}"; do
    printf '%-28s ' "$name"
    if [ ! -f "$LOGS/$name.status" ]; then
      status=missing
      seconds=0
    else
      read -r status seconds <"$LOGS/$name.status"
    fi
    if [ "$status" = 0 ]; then
      passed=$((passed + 1))
      printf 'pass  %4d s\n' "$seconds"
    else
      failed=$((failed + 1))
      failures+=("$name")
      printf 'FAIL  %4d s\n' "$seconds"
      tail -n 40 "$LOGS/$name.log" | sed 's/^/    /'
    fi
  done
}
background_names=()

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------
check lock               signoff lock
check lint               make -s lint

# The 1.125 GHz grade's RTL is release 1.2's with the grade's patch, and
# is the copy that now changes, so the function checks and the partition's
# layout checks below judge the grade. Release 1.2's own function checks
# and release 1.0's layout checks ran here until the grade; make signoff
# still judges release 1.2 in full.
check source-copies      make -s eco-src eco-lint eco12-src eco12-lint g1125-src g1125-lint
rm -f "$LOGS"/*.status
start_background top-function signoff_only signoff/duvetyn_es_1125.toml lock,design,bench,coverage,mutants \
  "$LOGS/duvetyn_es_function" "$BACKGROUND_THREADS"
check reset-x            make -s check-reset-x RESET_X_ARGS="--design designs/duvetyn_es_1125.json --models build/g1125/src/model"
check port-function      signoff_only signoff/es_port_1125.toml lock,design,bench,coverage,mutants "$LOGS/es_port_function"
check resize-older       make -s eco12-resize-older
check free-list-proof    make -s check-free-list-equiv check-free-list-equiv-selftest
check pll-model          make -s check-pll-model check-pll-model-selftest

# Partition of the grade: synthesis, flow through global placement,
# equivalence
check port-synthesis     make -s g1125-synth-es_port
check port-placement     make -s g1125-gpl-es_port
check port-equivalence   make -s g1125-eq-es_port
check port-scan          make -s g1125-check-scan-es_port CHECK_PORT_STAGE=3_3_place_gp
check floorplan-selftest make -s check-floorplan-selftest
check pin-table-selftest make -s check-pin-table-selftest
check placement-selftest make -s g1125-check-gpl-selftest
check port-early         signoff_early signoff/es_port_1125.toml build/g1125/es_port/3_3_place_gp/es_port.def "$LOGS/es_port_early"

# Top of the grade: synthesis with the partitions as black boxes, then its
# constraints
check top-synthesis      make -s g1125-synth-duvetyn_es
check top-early          signoff_early signoff/duvetyn_es_1125.toml build/g1125/duvetyn_es/synth/duvetyn_es.v "$LOGS/duvetyn_es_early"

finish_background

echo
for name in "${failures[@]}"; do
  echo "failed: $name (log in $LOGS/$name.log)"
done
echo "checks: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
