#!/usr/bin/env python3
"""GDS digest without dates."""
# Prints the SHA-256 of a GDSII stream with the dates of BGNLIB and BGNSTR set to zero, so that two streams of one
# layout written at different times give the same digest. Exits 1 on a stream that does not parse.
import hashlib
import struct
import sys

DATED = {0x0102, 0x0502}


def digest(path):
    data = open(path, "rb").read()
    sha = hashlib.sha256()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: truncated record header at byte {offset}")
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {offset}")
        record = data[offset:offset + length]
        if kind in DATED:
            record = record[:4] + bytes(length - 4)
        sha.update(record)
        offset += length
        if kind == 0x0400:
            break
    else:
        raise ValueError(f"{path}: no ENDLIB record")
    return sha.hexdigest()


if __name__ == "__main__":
    status = 0
    for name in sys.argv[1:]:
        try:
            print(f"{digest(name)}  {name}")
        except (OSError, ValueError) as error:
            print(f"gds_digest: {error}", file=sys.stderr)
            status = 1
    sys.exit(status if sys.argv[1:] else 1)
