#!/usr/bin/env bash
# =============================================================================
# run.sh    The IR report must fail without the eastern VDD bumps
# =============================================================================

# Usage: run.sh POWER_TABLE WORK "--width W --height H" ORFS_COMMAND...
# The feed points of the bump array are written for the die, every VDD bump
# east of the middle of the die is taken out, and ir_report.tcl is run with
# that list through the flow's run target, which is given as the remaining
# arguments. VDD must fail in both countings. A single column is not enough:
# without the column nearest the middle, run 12 read 2.77% on VDD against
# 2.76% with it, because the M8 and M9 mesh carries the current on to the
# next column.

set -uo pipefail

table=${1:?power table}
work=${2:?work folder}
die=${3:?die size arguments}
shift 3
root=$(cd "$(dirname "$0")/../../.." && pwd)

[ -f "$table" ] || { echo "FAIL ir bump case: $table missing"; exit 1; }
mkdir -p "$work"

if ! python3 "$root/flow/scripts/bumps.py" $die --output "$work/bumps.csv" --feeds "$work/all_feeds.csv"; then
  echo "FAIL ir bump case: no bump array for the die ($die)"
  exit 1
fi
width=$(echo "$die" | awk '{for (i = 1; i < NF; i++) if ($i == "--width") print $(i + 1)}')
awk -F, -v middle="$width" '!($1 == "VDD" && $2 > middle / 2)' "$work/all_feeds.csv" > "$work/feeds.csv"
removed=$(( $(wc -l < "$work/all_feeds.csv") - $(wc -l < "$work/feeds.csv") ))
if [ -z "$width" ] || [ "$removed" -eq 0 ]; then
  echo "FAIL ir bump case: no VDD bump found east of the middle"
  exit 1
fi
echo "ir bump case: $removed VDD feed points east of x = $width / 2 um taken out"

"$@" RUN_SCRIPT="$root/flow/scripts/ir_report.tcl" RUN_LOG_NAME_STEM=7_7_ir_bump_case \
  POWER_TABLE="$table" IR_OUT="$work" IR_FEEDS="$work/feeds.csv" LIMITS="$root/signoff/mre.limits.toml" \
  > "$work/ir_report.log" 2>&1
status=$?
grep "^ir report:" "$work/ir_report.log" | tail -9

missing=""
for counting in specified added; do
  grep -q "^ir report: $counting VDD worst drop .* FAIL (bar" "$work/ir_report.log" || missing="$missing $counting"
done

if [ $status -ne 0 ] && [ -z "$missing" ] && grep -q "^ir report: FAIL" "$work/ir_report.log"; then
  echo "PASS ir bump case: the IR report fails without the eastern VDD bumps in both countings"
  exit 0
fi
echo "FAIL ir bump case: the IR report did not fail without the eastern VDD bumps (exit $status, VDD passed in:${missing:- none})"
exit 1
