#!/usr/bin/env bash
# ======================================================================
# content_stamp.sh: a stage's input hashes, renewed on change
# ======================================================================
set -euo pipefail

usage() {
  cat >&2 <<'EOF'
usage: content_stamp.sh [--root DIR] [--build DIR] [--dry-run]
                        [--set NAME=VALUE].. [--run NAME=COMMAND].. [--product FILE]..
                        STAMP FILE..
EOF
  exit 2
}

fail() {
  echo "content_stamp: FAIL: $stamp_name: $*" >&2
  exit 1
}

root=$PWD
build=
dry_run=0
settings=()
commands=()
products=()
while [ $# -gt 0 ]; do
  case $1 in
    --root)    root=$2; shift 2;;
    --build)   build=$2; shift 2;;
    --dry-run) dry_run=1; shift;;
    --set)     settings+=("$2"); shift 2;;
    --run)     commands+=("$2"); shift 2;;
    --product) products+=("$2"); shift 2;;
    --)        shift; break;;
    -*)        usage;;
    *)         break;;
  esac
done
[ $# -ge 1 ] || usage
stamp=$1
shift
stamp_name=$(basename "$stamp" .sha256)

# Inputs are named as in the checkout or the build folder, so that a
# clone or a restored build/ elsewhere gives the same stamp.
label() {
  local path=$1
  if [ -n "$build" ] && [[ $path == "$build"/* ]]; then
    echo "build/${path#"$build"/}"
  elif [[ $path == "$root"/* ]]; then
    echo "${path#"$root"/}"
  else
    echo "$path"
  fi
}

# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------
[ $# -gt 0 ] || [ ${#products[@]} -gt 0 ] || fail "no input files"
for file in "$@"; do
  [ -f "$file" ] || fail "missing input $(label "$file")"
done

# make -n and -q only pretend to make a product, so its stamp stays as
# it is, and a missing stamp leaves the stage listed to run.
for product in ${products[@]+"${products[@]}"}; do
  if [ ! -f "$product" ]; then
    [ $dry_run -eq 1 ] || fail "missing input $(label "$product")"
    echo "content_stamp: $stamp_name: waits for $(label "$product")"
    exit 0
  fi
done
files=("$@" ${products[@]+"${products[@]}"})

# ----------------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------------
mkdir -p "$(dirname "$stamp")"
manifest=$(mktemp "$stamp.XXXXXX")
trap 'rm -f "$manifest"' EXIT

for setting in ${settings[@]+"${settings[@]}"}; do
  [[ $setting == *=* ]] || fail "setting '$setting' has no '='"
  printf 'set   %s\n' "$setting" >>"$manifest"
done

for command in ${commands[@]+"${commands[@]}"}; do
  [[ $command == *=* ]] || fail "command '$command' has no '='"
  name=${command%%=*}
  output=$(bash -c "${command#*=}" 2>&1) || fail "'${command#*=}' failed: $output"
  output=${output%%$'\n'*}
  [ -n "$output" ] || fail "'${command#*=}' printed nothing"
  printf 'set   %s=%s\n' "$name" "$output" >>"$manifest"
done

for file in "${files[@]}"; do
  hash=$(sha256sum <"$file") || fail "cannot read $(label "$file")"
  printf 'file  %s  %s\n' "${hash%% *}" "$(label "$file")" >>"$manifest"
done

# ----------------------------------------------------------------------
# Renew on a difference
# ----------------------------------------------------------------------
# An unchanged stamp keeps its date, so the stage that depends on it
# does not run.
if [ -f "$stamp" ] && cmp -s "$manifest" "$stamp"; then
  exit 0
fi

if [ -f "$stamp" ]; then
  changed=$({ diff "$stamp" "$manifest" || true; } | sed -n 's/^[<>] //p' \
            | sed -E 's/^file  [0-9a-f]+  //; s/^set   ([^=]*)=.*/\1/' | sort -u | tr '\n' ' ')
  echo "content_stamp: $stamp_name: changed: ${changed% }"
else
  echo "content_stamp: $stamp_name: new"
fi
chmod 644 "$manifest"
mv "$manifest" "$stamp"
trap - EXIT
