#!/usr/bin/env bash
# lirone_pri bit slices on a given database

set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

usage() {
  echo "usage: $0 place BANKS_PLACED.odb SLICED.odb"
  echo "       $0 check ROUTED.odb SLICED.odb"
  exit 2
}

fail() {
  echo "SLICES FAIL: $*"
  exit 1
}

[ $# -eq 3 ] || usage
[ "$1" = place ] || [ "$1" = check ] || usage
command -v openroad > /dev/null || fail "openroad is not installed"
[ -f "$2" ] || fail "no database $2"
[ "$1" = place ] || [ -f "$3" ] || fail "no database $3"
first=$(realpath "$2")
second=$(realpath -m "$3")

# Lay out a scratch folder as the flow expects, with the scripts of this checkout
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
mkdir -p "$work/build/flow/stages"
ln -s "$root/flow" "$work/flow"
ln -s "$root/scripts" "$work/scripts"
cd "$work" || fail "no scratch folder"

if [ "$1" = place ]; then

  # Run the flow's slice stage on the given database
  echo "== placing the sliced registers of $first"
  ln -s "$first" build/flow/stages/3_1_scan.odb
  openroad -no_init -exit flow/slices.tcl 2>&1 | tee slices.log
  status=$?
  [ $status -eq 0 ] && [ -f build/flow/stages/3_2_slices.odb ] || fail "the slice stage stopped, see the lines above"
  mv build/flow/stages/3_2_slices.odb "$second"
  cp build/flow/reports/stages/channels_slices.txt "${second%.odb}_channels.txt"
  echo "== wrote $second and ${second%.odb}_channels.txt"
else

  # Hold the routed database to the scripted sites and the bank net rule
  echo "== checking $first against the sites of $second"
  CHECK_DB=$first CHECK_SLICES_DB=$second openroad -no_init -exit scripts/check_slices.tcl 2>&1 | tee check.log
  status=$?
  [ $status -eq 0 ] || fail "the bit-slice check failed, see the lines above"
fi
