#!/usr/bin/env bash
# Runs the four-state simulation on a copy of rtl/ with one patch from
# tests/cases/mutants applied, and passes only when the simulation fails with
# the expected message. A patch that does not apply, a simulation that passes,
# or a failure without the message fails this check.
#   usage: scripts/xcheck_mutant.sh PATCH MESSAGE
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
[ $# -eq 2 ] || { echo "usage: $0 PATCH MESSAGE"; exit 2; }
patch_file=$(cd "$(dirname "$1")" && pwd)/$(basename "$1")
message=$2
[ -f "$patch_file" ] || { echo "xcheck-mutant: no patch $patch_file"; exit 1; }
command -v git >/dev/null || { echo "xcheck-mutant: git not found"; exit 1; }

name=$(basename "$patch_file" .patch)
work=$root/build/xcheck_mutant/$name
rm -rf "$work"
mkdir -p "$work"
# The copy lies outside every repository, so that git apply patches its files as patch -p1 would.
copy=$(mktemp -d "${TMPDIR:-/tmp}/xcheck_mutant.XXXXXX")
trap 'rm -rf "$copy"' EXIT
cp -r "$root/rtl" "$copy/rtl"
(cd "$copy/rtl" && git apply -p1 "$patch_file") || { echo "xcheck-mutant: $name does not apply"; exit 1; }

set +e
RTL_DIR=$copy/rtl XCHECK_WORK=$work bash "$root/scripts/xcheck.sh" > "$work/run.log" 2>&1
status=$?
set -e

if [ "$status" -eq 0 ]; then
  echo "xcheck-mutant: $name passed the four-state simulation, so it is not caught"
  exit 1
fi
if ! grep -qF -- "$message" "$work/xcheck.log"; then
  echo "xcheck-mutant: $name failed without the line '$message'; see $work/run.log"
  tail -n 5 "$work/run.log"
  exit 1
fi
echo "xcheck-mutant: $name caught: $(grep -F -- "$message" "$work/xcheck.log" | head -n 1)"
