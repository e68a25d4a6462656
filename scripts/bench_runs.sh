#!/usr/bin/env bash
# ======================================================================
# bench_runs.sh: every run of a design's bench on one build
# ======================================================================
set -u

usage() {
  echo "usage: bench_runs.sh BENCH_BINARY DESIGN_JSON PERIOD_NS OUT_DIR [THREADS]" >&2
  exit 2
}
[ $# -ge 4 ] || usage
binary=$1
design=$2
period=$3
out=$4
threads=${5:-4}

[ -x "$binary" ] || { echo "bench_runs: no bench binary $binary" >&2; exit 1; }
[ -f "$design" ] || { echo "bench_runs: no design file $design" >&2; exit 1; }

# Runs as sign-off names them, arguments separated by commas
runs=$(python3 -c "
import json, sys
for entry in json.load(open(sys.argv[1]))['bench']['plusargs']:
    print(','.join(entry.split()))
" "$design") || { echo "bench_runs: cannot read the runs of $design" >&2; exit 1; }
[ -n "$runs" ] || { echo "bench_runs: $design names no run" >&2; exit 1; }

rm -rf "$out"
mkdir -p "$out"

# Each run with the period last, as sign-off adds it
printf '%s\n' $runs | xargs -P "$threads" -I {} sh -c '
  name=$(echo {} | tr -d + | tr = - | tr , _)
  args=$(echo {} | tr , " ")
  start=$(date +%s.%N)
  "$0" $args +period_ns="$1" > "$2/$name.log" 2>&1
  echo "$(echo "$(date +%s.%N) - $start" | bc | cut -c1-5) s" > "$2/$name.time"
' "$binary" "$period" "$out"

# Verdicts: the last line is BENCH PASS, with no failure anywhere
status=0
for run in $runs; do
  name=$(echo "$run" | tr -d + | tr = - | tr , _)
  log=$out/$name.log
  verdict=FAIL
  if [ -f "$log" ] && [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] \
     && ! grep -q 'BENCH FAIL\|%Error\|^ERROR\|Assertion failed' "$log"; then
    verdict=pass
  else
    status=1
  fi
  printf '%-48s %-5s %8s %s\n' "$run" "$verdict" "$(cat "$out/$name.time" 2>/dev/null)" \
    "$(grep -h '^FIGURE' "$log" 2>/dev/null | tr '\n' ' ')"
done | tee "$out/summary.txt"
grep -q ' FAIL ' "$out/summary.txt" && status=1
echo "period_ns $period, design $design, bench $binary" >> "$out/summary.txt"
exit $status
