#!/usr/bin/env python3
"""Copy a GDS file with the dates of its BGNLIB and BGNSTR records set to zero.

usage: gds_timestamps.py INPUT OUTPUT

KLayout stamps the library and every structure with the time of writing, so two streams of one DEF
differ in those records alone. Every other record is copied byte for byte, which keeps the order of
cells, shapes and properties that the flow wrote. Zero dates are what KLayout itself writes when its
gds2_write_timestamps option is off.
"""

import struct
import sys

HEADER, BGNLIB, BGNSTR, ENDLIB = 0x00, 0x01, 0x05, 0x04
DATES = 12


def main(input_path, output_path):
    with open(input_path, "rb") as stream:
        data = bytearray(stream.read())

    position = 0
    stamped = 0
    record = None
    while position < len(data):
        if position + 4 > len(data):
            sys.exit(f"{input_path}: record header cut off at byte {position}")
        length, record, _ = struct.unpack_from(">HBB", data, position)
        if position == 0 and record != HEADER:
            sys.exit(f"{input_path}: not a GDS stream, first record is 0x{record:02x}")
        if length < 4 or position + length > len(data):
            sys.exit(f"{input_path}: record 0x{record:02x} of {length} bytes at byte {position} runs past the end")
        if record in (BGNLIB, BGNSTR):
            if length != 4 + 2 * DATES:
                sys.exit(f"{input_path}: date record of {length} bytes at byte {position}")
            data[position + 4:position + length] = bytes(2 * DATES)
            stamped += 1
        position += length
        if record == ENDLIB:
            break

    if record != ENDLIB:
        sys.exit(f"{input_path}: no ENDLIB record")
    if stamped < 2:
        sys.exit(f"{input_path}: {stamped} date records, a library and a structure at least were expected")

    with open(output_path, "wb") as stream:
        stream.write(data)
    print(f"{output_path}: {stamped} date records set to zero, {position} of {len(data)} bytes read")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    main(sys.argv[1], sys.argv[2])
