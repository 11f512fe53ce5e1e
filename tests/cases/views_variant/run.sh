#!/usr/bin/env bash
# =============================================================================
# run.sh    Views of another variant than the judged one must not be kept
# =============================================================================

# Usage: run.sh WORK
# Small stand-in views are given a manifest from a results folder named
# base and then from one named eco. manifest.py keep --variant eco must
# refuse the first and keep the second. The manifest's sources line is set
# to clean, so that the case does not depend on the checkout it runs in.

set -uo pipefail

work=${1:?work folder}
here=$(dirname "$0")
manifest=$here/../../../flow/scripts/manifest.py
rm -rf "$work"
mkdir -p "$work/views" "$work/results/base" "$work/results/eco"

for name in mre.gds mre.v mre.lef mre.sdc mre_func.sdc mre_shift.sdc mre_capture.sdc mre_mbist.sdc \
            mre_pins.csv mre_bumps.csv mre_SS.lib mre_TT.lib mre_FF.lib mre_SS.spef mre_TT.spef mre_FF.spef; do
  echo "stand-in $name" > "$work/views/$name"
done
echo "base database" > "$work/results/base/6_final.odb"
echo "eco database" > "$work/results/eco/6_final.odb"

manifest_from() {
  python3 "$manifest" write --views "$work/views" --source "$work/results/$1" --run case > "$work/write_$1.log" 2>&1 \
    || { echo "FAIL views variant case: no manifest from $1"; cat "$work/write_$1.log"; exit 1; }
  sed -i 's/^sources *= .*/sources         = "clean"/' "$work/views/manifest.toml"
}

failed=0
manifest_from base
if python3 "$manifest" keep --views "$work/views" --to "$work/kept" --variant eco > "$work/keep_base.log" 2>&1; then
  echo "FAIL views variant case: views of base were kept as eco's"; failed=1
elif ! grep -q "come from variant base, not from eco" "$work/keep_base.log"; then
  echo "FAIL views variant case: keep failed for another reason"; cat "$work/keep_base.log"; failed=1
else
  echo "PASS views variant case: views of base are refused"
fi

manifest_from eco
if ! python3 "$manifest" keep --views "$work/views" --to "$work/kept" --variant eco > "$work/keep_eco.log" 2>&1; then
  echo "FAIL views variant case: views of eco were refused"; cat "$work/keep_eco.log"; failed=1
elif ! grep -q '^variant *= "eco"' "$work/kept/manifest.toml"; then
  echo "FAIL views variant case: the kept manifest names no variant eco"; failed=1
else
  echo "PASS views variant case: views of eco are kept"
fi
exit $failed
