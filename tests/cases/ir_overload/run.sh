#!/usr/bin/env bash
# =============================================================================
# run.sh    The IR report must fail on a power table ten times too high
# =============================================================================

# Usage: run.sh POWER_TABLE WORK ORFS_COMMAND...
# Every instance's power in a copy of the signoff run's power table is
# multiplied by ten, and ir_report.tcl is run on the copy through the flow's
# run target, which is given as the remaining arguments. Both countings must
# fail on both rails. The specified counting keeps the macros at their
# specified figures, so there the drop of the logic alone must break the bar.

set -uo pipefail

table=${1:?power table}
work=${2:?work folder}
shift 2
root=$(cd "$(dirname "$0")/../../.." && pwd)

[ -f "$table" ] || { echo "FAIL ir case: $table missing"; exit 1; }
mkdir -p "$work"

awk -F '\t' 'BEGIN { OFS = "\t" } NR == 1 { print; next } { for (i = 3; i <= 6; i++) $i = $i * 10; print }' \
  "$table" > "$work/instances.tsv"

"$@" RUN_SCRIPT="$root/flow/scripts/ir_report.tcl" RUN_LOG_NAME_STEM=7_6_ir_case \
  POWER_TABLE="$work/instances.tsv" IR_OUT="$work" LIMITS="$root/signoff/mre.limits.toml" > "$work/ir_report.log" 2>&1
status=$?
grep "^ir report:" "$work/ir_report.log" | tail -9

missing=""
for counting in specified added; do
  for net in VDD VSS; do
    grep -q "^ir report: $counting $net worst drop .* FAIL (bar" "$work/ir_report.log" || missing="$missing $counting/$net"
  done
done

if [ $status -ne 0 ] && [ -z "$missing" ] && grep -q "^ir report: FAIL" "$work/ir_report.log"; then
  echo "PASS ir case: the IR report fails at ten times the power in both countings"
  exit 0
fi
echo "FAIL ir case: the IR report did not fail at ten times the power (exit $status, passed:${missing:- none})"
exit 1
