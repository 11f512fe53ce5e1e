#!/usr/bin/env bash
# =============================================================================
# run.sh    The spare check must fail on an open input of a free gate
# =============================================================================

# Usage: run.sh ODB WORK
# The check must first pass on ODB. float_input.py then disconnects one
# input of the first free two-input spare gate by name. The gate stays free,
# since no input reaches a signal and its output drives nothing, and the
# check must fail on that pin and on nothing else.

set -uo pipefail

odb=${1:?database}
work=${2:?work folder}
root=$(cd "$(dirname "$0")/../../.." && pwd)
check="$root/flow/scripts/check_spares.py"

[ -f "$odb" ] || { echo "FAIL spares input case: $odb missing"; exit 1; }
mkdir -p "$work"
rm -f "$work/floating.odb"

openroad -python -no_splash -exit -threads 2 "$check" --odb "$odb" > "$work/unchanged.log" 2>&1
status=$?
tail -2 "$work/unchanged.log"
if [ $status -ne 0 ] || ! grep -q "^check_spares: PASS$" "$work/unchanged.log"; then
  echo "FAIL spares input case: the check does not pass on the unchanged database (see $work/unchanged.log)"
  exit 1
fi

openroad -python -no_splash -exit -threads 2 "$(dirname "$0")/float_input.py" \
  --odb "$odb" --out "$work/floating.odb" > "$work/float.log" 2>&1
grep "^spares case:" "$work/float.log"
read -r spare pin < <(awk '/^spares case: expect/ {print $4, $5}' "$work/float.log")
if [ -z "${spare:-}" ] || [ ! -f "$work/floating.odb" ]; then
  echo "FAIL spares input case: no input could be disconnected (see $work/float.log)"
  exit 1
fi

openroad -python -no_splash -exit -threads 2 "$check" --odb "$work/floating.odb" > "$work/floating.log" 2>&1
status=$?
grep "^FAIL\|^check_spares: FAIL" "$work/floating.log"

if [ $status -ne 0 ] && grep -q "^check_spares: FAIL (spares_inputs)$" "$work/floating.log" \
   && grep "^FAIL  spares_inputs" "$work/floating.log" | grep -q "$spare $pin open"; then
  echo "PASS spares input case: the check fails on $pin of $spare alone"
  exit 0
fi
echo "FAIL spares input case: the check did not fail on $pin of $spare alone (exit $status)"
exit 1
