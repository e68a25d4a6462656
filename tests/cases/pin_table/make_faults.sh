#!/usr/bin/env bash
# ======================================================================
# make_faults.sh: writes the faulty layouts of the pin-table self-test
# ======================================================================
# Each faulty layout is good.def or good.lef with one edit, named in the
# comment that heads it. Run from this folder; the output is committed.
set -euo pipefail
cd "$(dirname "$0")"

fault() {
  local source=$1 out=$2 edit=$3
  { echo "# Written by make_faults.sh from $source: $edit"; sed -e '/^# /d' "$source" | perl -0pe "$edit"; } > "$out"
  cmp -s <(sed '/^# /d' "$source") <(sed '/^# /d' "$out") && { echo "make_faults.sh: $out unchanged" >&2; exit 1; }
  return 0
}

fault good.def def_count.def          's/^PINS 8 ;/PINS 9 ;/m'
fault good.def def_macro_unplaced.def 's/\+ FIXED \( 10000 20000 \) N ;/UNPLACED ;/'
fault good.def def_no_row.def         's/^ROW .*\n//mg'
fault good.def def_order.def          's/PLACED \( 41000 0 \) N/PLACED ( 43000 0 ) N/'
fault good.def def_pin_orient.def     's/PLACED \( 70000 0 \) N/PLACED ( 70000 0 ) S/'
fault good.def def_split.def          's/PLACED \( 71000 0 \) N/PLACED ( 30000 0 ) N/'
fault good.def def_turned.def         's/FIXED \( 40000 20000 \) FN/FIXED ( 40000 20000 ) E/'
fault good.def def_unplaced.def       's/\)\n\s*\+ PLACED \( 12000 0 \) N ;/) ;/'
fault good.lef lef_no_shape.lef       's/\n\s*RECT 2\.0 0 2\.1 0\.5 ;//'
fault good.lef lef_no_size.lef        's/\n\s*SIZE 20 BY 10 ;//'
fault good.lef lef_sides.lef          's/RECT 10\.0 0 10\.1 0\.5/RECT 19.5 5.0 20 5.1/'
