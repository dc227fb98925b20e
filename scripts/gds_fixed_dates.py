#!/usr/bin/env python3
"""Set every date in a GDSII stream to zero, in place.

The stream writer stamps the library (BGNLIB) and each structure (BGNSTR) with the time of writing,
so two builds of one layout give files that differ in those bytes alone. With the dates at zero the
GDS of a level depends only on its layout, which lets a build stamp the file by its content and lets
the sign-off of the level above match the GDS that the level's own sign-off read.

The script walks the stream record by record and stops with exit status 1 on any record that does
not fit: a length under four bytes or odd, a record that runs past the end of the file, a date
record of the wrong size, or a stream that does not start with HEADER and end with ENDLIB.
"""
import mmap
import struct
import sys

HEADER = 0x00
BGNLIB = 0x01
ENDLIB = 0x04
BGNSTR = 0x05
DATE_BYTES = 24  # twelve 2-byte integers: modification and access times


def zero_dates(path):
    """Return the number of date records set to zero; raise ValueError on a malformed stream."""
    with open(path, "r+b") as stream:
        data = mmap.mmap(stream.fileno(), 0)
        try:
            size = len(data)
            offset = 0
            dated = 0
            first = True
            ended = False
            while offset < size:
                if size - offset < 4:
                    raise ValueError(f"{size - offset} bytes left at offset {offset}, too few for a record")
                length, record = struct.unpack_from(">HB", data, offset)
                if length < 4 or length % 2:
                    raise ValueError(f"record length {length} at offset {offset}")
                if offset + length > size:
                    raise ValueError(f"record at offset {offset} runs past the end of the file")
                if first and record != HEADER:
                    raise ValueError("the stream does not start with a HEADER record")
                first = False
                if record in (BGNLIB, BGNSTR):
                    if length != 4 + DATE_BYTES:
                        raise ValueError(f"date record of {length} bytes at offset {offset}")
                    data[offset + 4:offset + 4 + DATE_BYTES] = bytes(DATE_BYTES)
                    dated += 1
                offset += length
                if record == ENDLIB:
                    ended = True
                    break
            if not ended:
                raise ValueError("the stream has no ENDLIB record")
            # What follows ENDLIB may only be the zero padding of the last block.
            if any(data[offset:size]):
                raise ValueError(f"data after ENDLIB at offset {offset}")
            data.flush()
        finally:
            data.close()
    return dated


def main(argv):
    if len(argv) < 2:
        print("usage: gds_fixed_dates.py FILE.gds ...", file=sys.stderr)
        return 2
    status = 0
    for path in argv[1:]:
        try:
            dated = zero_dates(path)
        except (OSError, ValueError) as error:
            print(f"FAIL {path}: {error}", file=sys.stderr)
            status = 1
            continue
        if dated == 0:
            print(f"FAIL {path}: no BGNLIB or BGNSTR record", file=sys.stderr)
            status = 1
            continue
        print(f"{path}: {dated} dates set to zero")
    return status


if __name__ == "__main__":
    sys.exit(main(sys.argv))
