#!/usr/bin/env bash
# =============================================================================
# run.sh    Views in another order must come back equal, and fail the check
# =============================================================================

# Usage: run.sh WORK VIEW...
# Each view (Liberty, LEF or CSV, already put in the fixed order by make views)
# is copied with its lists reversed (shuffle.py). The order check must fail
# on the copy, view_order.py must give back the view byte for byte, and a
# reversed copy with one figure changed must not come back equal.
# unread.lib, a copy of small.lib with one group written on one line, must
# stop the script.

set -uo pipefail

work=${1:?work folder}
shift
[ $# -gt 0 ] || { echo "FAIL view order case: no view given"; exit 1; }
here=$(dirname "$0")
order=$here/../../../flow/scripts/view_order.py
mkdir -p "$work"

failed=0
for view in "$@"; do
  name=$(basename "$view")
  [ -f "$view" ] || { echo "FAIL view order case: $view missing"; failed=1; continue; }
  if ! python3 "$order" check "$view" > "$work/$name.check" 2>&1; then
    echo "FAIL view order case: $name itself is not in the fixed order"; failed=1; continue
  fi
  python3 "$here/shuffle.py" "$view" "$work/shuffled_$name" || { echo "FAIL view order case: $name could not be reordered"; failed=1; continue; }
  python3 "$here/shuffle.py" "$view" "$work/changed_$name" --change || { echo "FAIL view order case: $name could not be changed"; failed=1; continue; }
  if cmp -s "$view" "$work/shuffled_$name"; then
    echo "FAIL view order case: reversing $name changed nothing, so it tests no order"; failed=1; continue
  fi
  if python3 "$order" check "$work/shuffled_$name" > "$work/shuffled_$name.check" 2>&1; then
    echo "FAIL view order case: the order check passed the reversed $name"; failed=1; continue
  fi
  python3 "$order" order "$work/shuffled_$name" "$work/changed_$name" > "$work/$name.order" 2>&1 \
    || { echo "FAIL view order case: $name could not be put in order"; cat "$work/$name.order"; failed=1; continue; }
  if ! cmp -s "$view" "$work/shuffled_$name"; then
    echo "FAIL view order case: the reversed $name does not come back equal"; failed=1; continue
  fi
  if cmp -s "$view" "$work/changed_$name"; then
    echo "FAIL view order case: the changed $name came back equal"; failed=1; continue
  fi
  echo "PASS view order case: $name reversed fails the check and comes back equal; changed, it does not"
done

# A model with a group opened and closed on one line (unread.lib) must stop
# the script, not be passed or written half in order
if python3 "$order" check "$here/unread.lib" > "$work/unread.check" 2>&1 || ! grep -q "unread line" "$work/unread.check"; then
  echo "FAIL view order case: an unread line did not stop the order script"; failed=1
else
  echo "PASS view order case: an unread line stops the order script"
fi
exit $failed
