#!/usr/bin/env bash
# =============================================================================
# run.sh    The IR report must refuse a power table without a macro
# =============================================================================

# Usage: run.sh POWER_TABLE WORK ORFS_COMMAND...
# The first macro row of the descriptor register file is left out of a copy
# of the signoff run's power table, and ir_report.tcl is run on the copy
# through the flow's run target, which is given as the remaining arguments.
# The report must stop before it solves, since that macro would drop out of
# both countings.

set -uo pipefail

table=${1:?power table}
work=${2:?work folder}
shift 2
root=$(cd "$(dirname "$0")/../../.." && pwd)

[ -f "$table" ] || { echo "FAIL ir macro case: $table missing"; exit 1; }
mkdir -p "$work"

awk -F '\t' '$2 == "fakeregfile_128x64" && !removed { removed = 1; next } { print }' "$table" > "$work/instances.tsv"
if [ $(( $(wc -l < "$table") - $(wc -l < "$work/instances.tsv") )) -ne 1 ]; then
  echo "FAIL ir macro case: no fakeregfile_128x64 row in $table"
  exit 1
fi

"$@" RUN_SCRIPT="$root/flow/scripts/ir_report.tcl" RUN_LOG_NAME_STEM=7_8_ir_macro_case \
  POWER_TABLE="$work/instances.tsv" IR_OUT="$work" LIMITS="$root/signoff/mre.limits.toml" > "$work/ir_report.log" 2>&1
status=$?
grep "ir report:" "$work/ir_report.log" | tail -3

if [ $status -ne 0 ] && grep -q "ir report: .* holds 12 of the 13 macros" "$work/ir_report.log" \
    && ! grep -q "^ir report: specified counting" "$work/ir_report.log"; then
  echo "PASS ir macro case: the IR report refuses a table without a macro"
  exit 0
fi
echo "FAIL ir macro case: the IR report did not refuse a table without a macro (exit $status)"
exit 1
