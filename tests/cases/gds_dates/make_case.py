#!/usr/bin/env python3
"""Write the two GDSII streams of the date-fixing script's case (generated test input).

dated.gds is a whole stream of one empty structure whose library and structure carry a date;
truncated.gds is the same stream cut inside its last structure, which the script must refuse.
Usage: make_case.py OUTPUT_FOLDER
"""
import os
import struct
import sys


def record(kind, datatype, payload=b""):
    return struct.pack(">HBB", 4 + len(payload), kind, datatype) + payload


def ascii_field(text):
    data = text.encode()
    return data + (b"\0" if len(data) % 2 else b"")


def stream():
    date = struct.pack(">12H", 2026, 12, 23, 21, 1, 17, 2026, 12, 23, 21, 1, 17)
    units = bytes.fromhex("3e4189374bc6a7f0") + bytes.fromhex("3944b82fa09b5a54")  # 1e-3 user, 1e-9 m
    parts = [
        record(0x00, 0x02, struct.pack(">H", 600)),  # HEADER
        record(0x01, 0x02, date),                    # BGNLIB
        record(0x02, 0x06, ascii_field("CASE")),     # LIBNAME
        record(0x03, 0x05, units),                   # UNITS
        record(0x05, 0x02, date),                    # BGNSTR
        record(0x06, 0x06, ascii_field("top")),      # STRNAME
        record(0x07, 0x00),                          # ENDSTR
        record(0x04, 0x00),                          # ENDLIB
    ]
    return b"".join(parts)


def main(folder):
    os.makedirs(folder, exist_ok=True)
    whole = stream()
    with open(os.path.join(folder, "dated.gds"), "wb") as out:
        out.write(whole)
    with open(os.path.join(folder, "truncated.gds"), "wb") as out:
        out.write(whole[:-10])
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
