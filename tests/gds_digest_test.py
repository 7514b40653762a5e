#!/usr/bin/env python3
"""GDS digest test."""
import os
import struct
import subprocess
import sys
import tempfile

SCRIPT = os.path.join(os.path.dirname(__file__), "..", "scripts", "gds_digest.py")


def record(kind, payload=b""):
    return struct.pack(">HH", 4 + len(payload), kind) + payload


def stream(year, width=100):
    date = struct.pack(">12H", year, 12, 24, 10, 0, 0, year, 12, 24, 10, 0, 0)
    box = struct.pack(">10i", 0, 0, width, 0, width, 50, 0, 50, 0, 0)
    return b"".join([
        record(0x0002, struct.pack(">H", 600)), record(0x0102, date), record(0x0206, b"LIB\0"),
        record(0x0305, bytes(16)), record(0x0502, date), record(0x0606, b"TOP\0"),
        record(0x0800), record(0x0D02, struct.pack(">H", 8)), record(0x0E02, struct.pack(">H", 0)),
        record(0x1003, box), record(0x1100), record(0x0700), record(0x0400)])


def digest(data):
    with tempfile.NamedTemporaryFile(suffix=".gds", delete=False) as handle:
        handle.write(data)
    result = subprocess.run([sys.executable, SCRIPT, handle.name], capture_output=True, text=True)
    os.unlink(handle.name)
    return result.returncode, result.stdout.split()[0] if result.stdout else None


# Check that dates alone do not change the digest
status_a, first = digest(stream(2025))
status_b, second = digest(stream(2026))
print(f"dates differ: {first} {second}")
assert status_a == 0 and status_b == 0 and first == second, "digest depends on the dates"

# Check that a changed shape does
status_c, wider = digest(stream(2026, width=101))
print(f"shape differs: {wider}")
assert status_c == 0 and wider != first, "digest ignores a changed shape"

# Check that a cut stream fails
status_d, _ = digest(stream(2026)[:-10])
print(f"cut stream: exit {status_d}")
assert status_d == 1, "a cut stream gave a digest"
print("GDS DIGEST TEST PASS")
