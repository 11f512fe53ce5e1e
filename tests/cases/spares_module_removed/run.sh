#!/usr/bin/env bash
# =============================================================================
# run.sh    The spare check must fail without one spare module
# =============================================================================

# Usage: run.sh ODB WORK
# The check must first pass on ODB. remove_module.py then deletes the module
# that is alone in reach of the most logic cells for some kind. The check
# must fail on the copy, and for every kind it must count as uncovered exactly
# the cells that the module alone reached, which remove_module.py counts over
# every pair of cell and spare.

set -uo pipefail

odb=${1:?database}
work=${2:?work folder}
case_name="spares module case"
source "$(dirname "$0")/../spares_case.sh"

spares_pass_first "$odb" "$work" "$work/removed.odb"
spares_break "$(dirname "$0")/remove_module.py" "$odb" "$work/removed.odb" "$work/remove.log"
spares_check_copy "$work/removed.odb" "$work/removed.log"
if [ $spares_status -eq 0 ] || ! grep -q "^check_spares: FAIL" "$work/removed.log"; then
  echo "FAIL spares module case: the check passes without the module (exit $spares_status)"
  exit 1
fi

# Uncovered cells by kind
wrong=0
lost=0
while read -r kind count; do
  uncovered=$(awk -v kind="$kind" '$1 == kind {print $NF; exit}' "$work/removed.log")
  lost=$((lost + count))
  if [ "$uncovered" != "$count" ]; then
    echo "FAIL spares module case: $kind has ${uncovered:-no} uncovered cells in the check, $count expected"
    wrong=1
  fi
done < <(awk '/^spares case: expect/ {print $4, $5}' "$work/remove.log")

if [ $wrong -eq 0 ] && [ $lost -gt 0 ] && grep -q "^FAIL  spares_coverage" "$work/removed.log"; then
  echo "PASS spares module case: the check fails without the module, with the uncovered cells expected"
  exit 0
fi
echo "FAIL spares module case: the check did not fail as expected"
exit 1
