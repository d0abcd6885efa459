#!/usr/bin/env python3
"""GDS checksum without the write times."""

import hashlib
import struct
import sys

# Record types whose data are the modification and access times of the library and of each structure
TIMED_RECORDS = {0x01: "BGNLIB", 0x05: "BGNSTR"}

for path in sys.argv[1:]:
    data = bytearray(open(path, "rb").read())
    offset = 0
    timed = 0
    last = None
    while offset < len(data):
        length, record = struct.unpack(">HB", data[offset : offset + 3])
        if length < 4 or offset + length > len(data):
            sys.exit(f"gds-checksum: {path} has a broken record of {length} bytes at offset {offset}")
        if record in TIMED_RECORDS:
            data[offset + 4 : offset + length] = bytes(length - 4)
            timed += 1
        last = record
        offset += length
    if last != 0x04:
        sys.exit(f"gds-checksum: {path} does not end with ENDLIB")
    print(f"{hashlib.sha256(data).hexdigest()}  {path} ({timed} time stamps cleared)")
