#!/usr/bin/env bash
# =============================================================================
# reset_x.sh    Four-state Icarus check of control outputs after reset
# =============================================================================

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=$root/rtl
netlist=""
work=build/dft/reset_x

while [ $# -gt 0 ]; do
  case $1 in
    --rtl)     rtl=$2; shift 2 ;;
    --netlist) netlist=$2; shift 2 ;;
    --work)    work=$2; shift 2 ;;
    *)         echo "FAIL reset x: unknown option $1"; exit 1 ;;
  esac
done

fail() {
  echo "FAIL reset x: $*"
  exit 1
}

mkdir -p "$work"

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# The RTL list comes from design.json; a netlist replaces it with its cells.
if [ -n "$netlist" ]; then
  [ -f "$netlist" ] || fail "netlist $netlist missing"
  "$root/scripts/cell_models.sh" "$work/cells.v" || fail "no cell models"
  design="$work/cells.v $netlist"
  label=$netlist
else
  design=""
  for file in $(python3 -c "import json; print(' '.join(json.load(open('$root/design.json'))['files']))"); do
    [ -f "$rtl/${file#rtl/}" ] || fail "$rtl/${file#rtl/} missing"
    design+=" $rtl/${file#rtl/}"
  done
  label=$rtl
fi

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------

# Icarus cannot build the walker's concurrent assertion, so it builds only
# the assertions that it supports. The Verilator runs of the testbench
# check that one.
echo "reset x: building $label"
timeout 900 iverilog -g2012 -gsupported-assertions -o "$work/sim" -s mre_reset_x_tb "$root"/tb/models/*.sv $design \
  "$root/tb/mre_reset_x_tb.sv" > "$work/build.log" 2>&1 || fail "Icarus build failed or timed out, see $work/build.log"

# The macro models report the unknown controls of the first edges, before
# the reset has reached the wrappers; those lines stay in the log.
timeout 900 vvp -n "$work/sim" > "$work/run.log" 2>&1
status=$?
grep -v "array corrupted" "$work/run.log"
[ $status -eq 0 ] || fail "simulation exit $status (124 is the time-out)"
grep -q "^FAIL" "$work/run.log" && exit 1
grep -q "^PASS reset x" "$work/run.log" || fail "no pass line"
exit 0
