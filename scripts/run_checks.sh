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

# Sign-off of a level over some checks; its verdict line must be PASS or PARTIAL
signoff_only() {
  local config=$1 only=$2 out=$3
  signoff run "$config" --only "$only" --out "$out" -j 8
}

signoff_early() {
  local config=$1 database=$2 out=$3
  signoff run "$config" --early "$database" --out "$out" -j 8
}

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------
check lock               signoff lock
check lint               make -s lint
check reset-x            make -s check-reset-x
check top-function       signoff_only signoff/duvetyn_es.toml lock,design,bench,coverage,mutants "$LOGS/duvetyn_es_function"
check port-function      signoff_only signoff/es_port.toml    lock,design,bench "$LOGS/es_port_function"

# Partition: synthesis, flow through global placement, equivalence
check port-synthesis     make -s synth-es_port
check port-placement     make -s gpl-es_port
check port-equivalence   make -s eq-es_port
check port-scan          make -s check-scan-es_port CHECK_PORT_STAGE=3_3_place_gp
check floorplan-selftest make -s check-floorplan-selftest
check placement-selftest make -s check-gpl-selftest
check port-early         signoff_early signoff/es_port.toml build/es_port/3_3_place_gp/es_port.def "$LOGS/es_port_early"

# Top: synthesis with the partitions as black boxes, then its constraints
check top-synthesis      make -s synth-duvetyn_es
check top-early          signoff_early signoff/duvetyn_es.toml build/duvetyn_es/synth/duvetyn_es.v "$LOGS/duvetyn_es_early"

echo
for name in "${failures[@]}"; do
  echo "failed: $name (log in $LOGS/$name.log)"
done
echo "checks: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
