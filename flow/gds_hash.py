#!/usr/bin/env python3
# ==============================================================================
# gds_hash.py : hash of a GDS stream with its time stamps left out
# ==============================================================================
"""Prints the SHA-256 of a GDS stream's records with the modification and
access times of the library and of each structure set to zero, so that two
streams of the same layout written at different times hash alike."""

import hashlib
import struct
import sys

TIMED = {0x0102, 0x0502}  # BGNLIB, BGNSTR


def content_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        data = handle.read()
    offset = 0
    while offset + 4 <= len(data):
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            sys.exit(f"gds_hash: broken record at byte {offset} of {path}")
        record = data[offset:offset + length]
        if kind in TIMED:
            record = record[:4] + bytes(length - 4)
        digest.update(record)
        offset += length
        if kind == 0x0400:  # ENDLIB
            break
    else:
        sys.exit(f"gds_hash: {path} ends without ENDLIB")
    return digest.hexdigest()


if __name__ == "__main__":
    if len(sys.argv) < 2:
        sys.exit("usage: gds_hash.py GDS...")
    for name in sys.argv[1:]:
        print(f"{content_hash(name)}  {name}")
