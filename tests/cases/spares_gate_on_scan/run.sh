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
case_name="spares scan case"
source "$(dirname "$0")/../spares_case.sh"

spares_pass_first "$odb" "$work" "$work/on_scan.odb"
spares_break "$(dirname "$0")/scan_input.py" "$odb" "$work/on_scan.odb" "$work/move.log"
read -r spare pin < <(awk '/^spares case: expect/ {print $4, $5}' "$work/move.log")
spares_check_copy "$work/on_scan.odb" "$work/on_scan.log"

if spares_fails_alone spares_clock_scan "$spare $pin on the scan net" "$work/on_scan.log"; then
  echo "PASS $case_name: the check fails on $pin of $spare alone"
  exit 0
fi
echo "FAIL $case_name: the check did not fail on $pin of $spare alone (exit $spares_status)"
exit 1
