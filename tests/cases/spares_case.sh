# =============================================================================
# spares_case.sh    Steps shared by the failing cases of the spare check
# =============================================================================

# Sourced by spares_module_removed, spares_input_floating and
# spares_gate_on_scan, each of which sets case_name ("spares module case",
# say) before sourcing. Each function prints a FAIL line and exits 1 where
# its step cannot go on.

spares_root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
spares_check="$spares_root/flow/scripts/check_spares.py"

spares_run() {
  openroad -python -no_splash -exit -threads 2 "$@"
}

# spares_pass_first ODB WORK COPY: the check must pass on the unchanged
# database before the copy that the case breaks is written
spares_pass_first() {
  local odb=$1 work=$2 copy=$3 status
  [ -f "$odb" ] || { echo "FAIL $case_name: $odb missing"; exit 1; }
  mkdir -p "$work"
  rm -f "$copy"
  spares_run "$spares_check" --odb "$odb" > "$work/unchanged.log" 2>&1
  status=$?
  tail -2 "$work/unchanged.log"
  if [ $status -ne 0 ] || ! grep -q "^check_spares: PASS$" "$work/unchanged.log"; then
    echo "FAIL $case_name: the check does not pass on the unchanged database (see $work/unchanged.log)"
    exit 1
  fi
}

# spares_break SCRIPT ODB COPY LOG: the case's script writes the broken copy
# and prints its expectation as "spares case: expect ..." lines
spares_break() {
  local script=$1 odb=$2 copy=$3 log=$4
  spares_run "$script" --odb "$odb" --out "$copy" > "$log" 2>&1
  grep "^spares case:" "$log"
  if ! grep -q "^spares case: expect" "$log" || [ ! -f "$copy" ]; then
    echo "FAIL $case_name: the database could not be broken (see $log)"
    exit 1
  fi
}

# spares_check_copy COPY LOG: runs the check on the broken copy and sets
# spares_status to its exit status
spares_check_copy() {
  local copy=$1 log=$2
  spares_run "$spares_check" --odb "$copy" > "$log" 2>&1
  spares_status=$?
  grep "^FAIL\|^check_spares: FAIL" "$log"
}

# spares_fails_alone ITEM TEXT LOG: whether the check failed on ITEM alone,
# with a FAIL line of that item that holds TEXT
spares_fails_alone() {
  local item=$1 text=$2 log=$3
  [ "$spares_status" -ne 0 ] && grep -q "^check_spares: FAIL ($item)$" "$log" \
    && grep "^FAIL  $item" "$log" | grep -q "$text"
}
