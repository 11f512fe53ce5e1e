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
case_name="spares input case"
source "$(dirname "$0")/../spares_case.sh"

spares_pass_first "$odb" "$work" "$work/floating.odb"
spares_break "$(dirname "$0")/float_input.py" "$odb" "$work/floating.odb" "$work/float.log"
read -r spare pin < <(awk '/^spares case: expect/ {print $4, $5}' "$work/float.log")
spares_check_copy "$work/floating.odb" "$work/floating.log"

if spares_fails_alone spares_inputs "$spare $pin open" "$work/floating.log"; then
  echo "PASS $case_name: the check fails on $pin of $spare alone"
  exit 0
fi
echo "FAIL $case_name: the check did not fail on $pin of $spare alone (exit $spares_status)"
exit 1
