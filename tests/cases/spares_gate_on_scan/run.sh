#!/usr/bin/env bash
# =============================================================================
# run.sh    The spare check must fail on a spare gate on scan_en
# =============================================================================

# Usage: run.sh ODB WORK
# The check must first pass on ODB. scan_input.py then moves the input of
# the first free inverter onto the scan_en net. The inverter counts as
# used, and the check must fail on its pin in the clock and scan item and
# on nothing else.

set -uo pipefail

odb=${1:?database}
work=${2:?work folder}
root=$(cd "$(dirname "$0")/../../.." && pwd)
check="$root/flow/scripts/check_spares.py"

[ -f "$odb" ] || { echo "FAIL spares scan case: $odb missing"; exit 1; }
mkdir -p "$work"
rm -f "$work/on_scan.odb"

openroad -python -no_splash -exit -threads 2 "$check" --odb "$odb" > "$work/unchanged.log" 2>&1
status=$?
tail -2 "$work/unchanged.log"
if [ $status -ne 0 ] || ! grep -q "^check_spares: PASS$" "$work/unchanged.log"; then
  echo "FAIL spares scan case: the check does not pass on the unchanged database (see $work/unchanged.log)"
  exit 1
fi

openroad -python -no_splash -exit -threads 2 "$(dirname "$0")/scan_input.py" \
  --odb "$odb" --out "$work/on_scan.odb" > "$work/move.log" 2>&1
grep "^spares case:" "$work/move.log"
read -r spare pin < <(awk '/^spares case: expect/ {print $4, $5}' "$work/move.log")
if [ -z "${spare:-}" ] || [ ! -f "$work/on_scan.odb" ]; then
  echo "FAIL spares scan case: no input could be moved (see $work/move.log)"
  exit 1
fi

openroad -python -no_splash -exit -threads 2 "$check" --odb "$work/on_scan.odb" > "$work/on_scan.log" 2>&1
status=$?
grep "^FAIL\|^check_spares: FAIL" "$work/on_scan.log"

if [ $status -ne 0 ] && grep -q "^check_spares: FAIL (spares_clock_scan)$" "$work/on_scan.log" \
   && grep "^FAIL  spares_clock_scan" "$work/on_scan.log" | grep -q "$spare $pin on the scan net"; then
  echo "PASS spares scan case: the check fails on $pin of $spare alone"
  exit 0
fi
echo "FAIL spares scan case: the check did not fail on $pin of $spare alone (exit $status)"
exit 1
