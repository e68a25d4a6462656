#!/usr/bin/env bash
# ======================================================================
# four_state_reset.sh: control outputs known after reset from X
# ======================================================================
set -uo pipefail

usage() {
  echo "usage: $0 --work DIR --simulator 'COMMAND {files} {top}' [--design FILE] [--models DIR] [--patch FILE] [--timeout SECONDS]" >&2
  exit 2
}

work=
simulator=
patch_file=
timeout_s=1800
design=design.json
models=model
while [ $# -gt 0 ]; do
  case $1 in
    --work)      work=$2; shift 2;;
    --simulator) simulator=$2; shift 2;;
    --design)    design=$2; shift 2;;
    --models)    models=$2; shift 2;;
    --patch)     patch_file=$2; shift 2;;
    --timeout)   timeout_s=$2; shift 2;;
    *)           usage;;
  esac
done
[ -n "$work" ] && [ -n "$simulator" ] || usage

fail() {
  echo "FAIL: $*"
  exit 1
}

# Paths of the caller, then the repository as the working folder
rm -rf "$work"
mkdir -p "$work"
work=$(cd "$work" && pwd)
[ -z "$patch_file" ] || patch_file=$(realpath -e "$patch_file") || fail "no patch $patch_file"
cd "$(dirname "$0")/.."
models=$(realpath -e "$models") || fail "no model folder"

# ----------------------------------------------------------------------
# Sources: the design's RTL, or a patched copy of it
# ----------------------------------------------------------------------
rtl_files=$(python3 -c "import json,sys; print(' '.join(f for f in json.load(open(sys.argv[1]))['files'] if not f.endswith('rtl/es_pll.sv')))" "$design") \
  || fail "$design cannot be read"
rtl_root=$PWD
if [ -n "$patch_file" ]; then
  [ -f "$patch_file" ] || fail "no patch $patch_file"
  mkdir -p "$work/copy"
  cp -r rtl "$work/copy/rtl"
  patch -d "$work/copy" -p1 --no-backup-if-mismatch < "$patch_file" > "$work/patch.log" 2>&1 \
    || fail "$patch_file does not apply to the RTL (see $work/patch.log)"
  rtl_root=$work/copy
  echo "reset-x: RTL copy with $patch_file applied"
fi

# The PLL's black box gives way to its behavioural model
{
  for file in $rtl_files; do
    echo "$rtl_root/$file"
  done
  for file in es_pll_control.sv es_pll.sv fakeregfile_128x64.sv ICGx1_ASAP7_75t_R.sv; do
    echo "$models/$file"
  done

  # Tie cells stand in the RTL of release 1.1
  for file in TIEHIx1_ASAP7_75t_R.sv TIELOx1_ASAP7_75t_R.sv; do
    [ ! -f "$models/$file" ] || echo "$models/$file"
  done
  echo "$PWD/tb/reset_x_tb.sv"
} > "$work/files.f"
for file in $(cat "$work/files.f"); do
  [ -f "$file" ] || fail "no source $file"
done

# ----------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------
command=${simulator//\{files\}/$work/files.f}
command=${command//\{top\}/reset_x_tb}
echo "reset-x: $command"
(cd "$work" && timeout "$timeout_s" $command) > "$work/sim.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "the simulation ran past $timeout_s s (log in $work/sim.log)"

# ----------------------------------------------------------------------
# Verdict from the bench's own lines
# ----------------------------------------------------------------------
verdict=
while IFS= read -r line; do
  case $line in
    "reset_x_tb: pass")                 verdict=pass;;
    *"reset_x_tb: fail"*)               verdict=fail;;
    "reset_x_tb: resets released at "*) ;;
    "reset_x_tb: read of "*)            ;;
    "reset_x_tb: data outputs "*)       ;;
    "reset_x_tb: "*" samples from "*)   ;;
    "reset_x_tb: "*" ns at "*": unknown "*) ;;
    "reset_x_tb: "*)                    fail "unparsed line in $work/sim.log: $line";;
  esac
done < "$work/sim.log"
grep '^reset_x_tb: ' "$work/sim.log" | grep -v ': pass$' | sed 's/^reset_x_tb: /reset-x: /'

if [ "$verdict" = pass ] && [ $status -eq 0 ]; then
  echo "reset-x: pass"
  exit 0
fi
[ -n "$verdict" ] || fail "the simulation ended with status $status before its verdict (log in $work/sim.log)"
[ "$verdict" = pass ] && fail "the bench passed, but the simulator ended with status $status (log in $work/sim.log)"
fail "the bench found a control output unknown or an access unanswered (log in $work/sim.log)"
