#!/usr/bin/env python3
# =============================================================================
# gds_dates.py    Zeroed BGNLIB and BGNSTR dates of a GDSII file
# =============================================================================

import argparse
import hashlib
import mmap
import os
import sys

HEADER = 0x00
BGNLIB = 0x01
ENDLIB = 0x04
BGNSTR = 0x05
DATED = {BGNLIB: "BGNLIB", BGNSTR: "BGNSTR"}

# Twelve two-byte integers, the modification and access times
DATE_BYTES = 24


class GdsError(Exception):
    pass


def date_offsets(data):
    """Byte offsets of the date fields, after a walk over every record."""
    size = len(data)
    if size < 4 or data[2] != HEADER or data[3] != 0x02:
        raise GdsError("not a GDSII stream (no HEADER record at byte 0)")

    offsets = []
    position = 0
    while True:
        if position == size:
            raise GdsError(f"truncated: no ENDLIB record, the stream ends at byte {size}")
        if position + 4 > size:
            raise GdsError(f"truncated: the stream ends inside the record header at byte {position}")
        length = int.from_bytes(data[position:position + 2], "big")
        kind = data[position + 2]
        if length < 4 or length % 2:
            raise GdsError(f"record of length {length} at byte {position}")
        if position + length > size:
            raise GdsError(f"truncated: the record at byte {position} needs {length} bytes, "
                           f"{size - position} remain")
        if kind in DATED:
            if length != 4 + DATE_BYTES or data[position + 3] != 0x02:
                raise GdsError(f"{DATED[kind]} at byte {position} is not 12 two-byte integers")
            offsets.append(position + 4)
        position += length
        if kind == ENDLIB:
            break

    # Tape writers pad the last block with zeros, and nothing else may follow
    if any(data[position:size]):
        raise GdsError(f"data after ENDLIB at byte {position}")
    if not offsets or data[offsets[0] - 2] != BGNLIB:
        raise GdsError("no BGNLIB record")
    return offsets


def zero(path):
    with open(path, "r+b") as stream:
        with mmap.mmap(stream.fileno(), 0) as data:
            offsets = date_offsets(data)
            for offset in offsets:
                data[offset:offset + DATE_BYTES] = bytes(DATE_BYTES)
            data.flush()
    print(f"gds_dates: {len(offsets)} dates zeroed in {path}")


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        with mmap.mmap(stream.fileno(), 0, access=mmap.ACCESS_READ) as data:
            position = 0
            for offset in date_offsets(data):
                digest.update(data[position:offset])
                digest.update(bytes(DATE_BYTES))
                position = offset + DATE_BYTES
            digest.update(data[position:])
    print(f"{digest.hexdigest()}  {path}")


def main():
    parser = argparse.ArgumentParser(description="Zero or ignore the dates of a GDSII file.")
    parser.add_argument("action", choices=["zero", "checksum"],
                        help="zero the dates in place, or print the SHA-256 with them zeroed")
    parser.add_argument("file")
    arguments = parser.parse_args()

    try:
        if os.path.getsize(arguments.file) == 0:
            raise GdsError("empty file")
        if arguments.action == "zero":
            zero(arguments.file)
        else:
            checksum(arguments.file)
    except (GdsError, OSError) as error:
        print(f"gds_dates: {arguments.file}: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
