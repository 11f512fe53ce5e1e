#!/usr/bin/env bash
# =============================================================================
# run.sh    The metal-only ECO must stop on a moved or added cell
# =============================================================================

# Usage: run.sh FROM_VARIANT WORK [MAKE_ARGS...]
# Each bad edit is run by make metal-eco on a copy of FROM_VARIANT's final
# database, with no route attempt allowed, so that no detailed route starts
# even if the check let the edit through. Each must stop with FLW-0971 and
# name its cell.

set -uo pipefail

from=${1:?variant with spares}
work=${2:?work folder}
shift 2
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)

mkdir -p "$work"
failed=0
for edit in moved added; do
  make -C "$root" --no-print-directory metal-eco METAL_ECO_FROM="$from" VARIANT="case_$edit" \
    METAL_ECO_EDITS="$here/$edit.tcl" METAL_ECO_ROUTE_ATTEMPTS=0 "$@" > "$work/$edit.log" 2>&1
  status=$?
  cell=$(sed -n 's/^metal eco case: \([^ ]*\) .*/\1/p' "$work/$edit.log" | head -1)
  grep "^metal eco case:\|FLW-097\|FLW-098" "$work/$edit.log" | head -3
  if [ $status -ne 0 ] && [ -n "$cell" ] && grep -q "FLW-0971.*$cell" "$work/$edit.log"; then
    echo "PASS metal eco case: the ECO stops on the $edit cell $cell"
  else
    echo "FAIL metal eco case: the ECO did not stop on the $edit cell (exit $status)"
    failed=1
  fi
done
exit $failed
