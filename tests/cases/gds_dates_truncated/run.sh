#!/usr/bin/env bash
# =============================================================================
# run.sh    gds_dates.py must refuse truncated and foreign files
# =============================================================================

# Usage: run.sh WORK [GDS]
# Without GDS a small library of one dated cell is written into WORK. A copy
# of the library is cut inside a record and another just before ENDLIB, and
# a text file stands for a foreign input. The case passes when checksum and
# zero fail on all three with a plain message and zero leaves each file as
# it was. GDS is only read, never written.

set -uo pipefail

work=${1:?work folder}
source_gds=${2:-}
root=$(cd "$(dirname "$0")/../../.." && pwd)
tool="$root/flow/scripts/gds_dates.py"

rm -rf "$work"
mkdir -p "$work"

# Intact input
if [ -n "$source_gds" ]; then
  [ -f "$source_gds" ] || { echo "FAIL gds dates case: $source_gds missing"; exit 1; }
  cp "$source_gds" "$work/intact.gds"
else
  python3 - "$work/intact.gds" <<'PYTHON'
import struct
import sys


def record(kind, datatype, payload=b""):
    return struct.pack(">HBB", 4 + len(payload), kind, datatype) + payload


date = struct.pack(">12h", 2026, 12, 23, 7, 30, 0, 2026, 12, 23, 7, 30, 0)
square = struct.pack(">10i", 0, 0, 0, 1000, 1000, 1000, 1000, 0, 0, 0)
stream = b"".join([
    record(0x00, 0x02, struct.pack(">h", 600)),
    record(0x01, 0x02, date),
    record(0x02, 0x06, b"LIB\0"),
    record(0x03, 0x05, bytes.fromhex("3e4189374bc6a7f0 3944b82fa09b5a54")),
    record(0x05, 0x02, date),
    record(0x06, 0x06, b"SQUARE"),
    record(0x08, 0x00),
    record(0x0D, 0x02, struct.pack(">h", 1)),
    record(0x0E, 0x02, struct.pack(">h", 0)),
    record(0x10, 0x03, square),
    record(0x11, 0x00),
    record(0x07, 0x00),
    record(0x04, 0x00),
])
open(sys.argv[1], "wb").write(stream)
PYTHON
fi

if ! "$tool" checksum "$work/intact.gds" > "$work/intact.txt" 2>&1; then
  cat "$work/intact.txt"
  echo "FAIL gds dates case: the intact library is refused, so the case proves nothing"
  exit 1
fi

# Bad inputs
size=$(stat -c %s "$work/intact.gds")
head -c $((size / 2 + 1)) "$work/intact.gds" > "$work/cut_in_record.gds"
head -c $((size - 4)) "$work/intact.gds" > "$work/no_endlib.gds"
printf 'mre final layout\n' > "$work/not_gds.gds"

failures=0
for name in cut_in_record no_endlib not_gds; do
  file="$work/$name.gds"
  cp "$file" "$work/$name.before"
  for action in checksum zero; do
    "$tool" $action "$file" > "$work/$name.$action.txt" 2>&1
    status=$?
    message=$(head -1 "$work/$name.$action.txt")
    if [ $status -ne 0 ] && [[ $message == "gds_dates: $file: "* ]] && cmp -s "$file" "$work/$name.before"; then
      echo "gds dates case: $action $name refused: $message"
    else
      echo "gds dates case: $action $name not refused (exit $status): $message"
      failures=$((failures + 1))
    fi
  done
done

if [ $failures -eq 0 ]; then
  echo "PASS gds dates case: gds_dates.py refuses truncated and foreign files and leaves them unchanged"
  exit 0
fi
echo "FAIL gds dates case: $failures of 6 bad inputs not refused"
exit 1
