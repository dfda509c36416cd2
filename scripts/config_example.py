#!/usr/bin/env python3
"""Words of the configuration example in the integration notes: a write of one DELAY
register and a read of STATUS, each with its response.

Run from the project's root: python3 scripts/config_example.py
"""

import struct
import sys
import zlib

MARKER = 0xA5
OP_READ = 0b01
OP_WRITE = 0b10
STATUS_OK = 0x00

REGISTER_STATUS = 3
REGISTER_DELAY = 4

# a request and its response from tests/cases/config, to hold the packing to the testbench's vectors
KNOWN_REQUEST = [0xA5810125, 0x00000001, 0xA7540811]
KNOWN_RESPONSE = [0xA5810000, 0xA5602171]


def crc(words):
    return zlib.crc32(b"".join(struct.pack("<I", word) for word in words))


def request(op, address, length, payload=()):
    fields = (op << 6 | address) << 8 | length
    check = MARKER ^ (fields >> 8) ^ (fields & 0xFF)
    header = (MARKER << 24) | (fields << 8) | check
    words = [header, *payload]
    return words + [crc(words)]


def response(op, address, status, data=()):
    header = (MARKER << 24) | ((op << 6 | address) << 16) | (len(data) << 8) | status
    words = [header, *data]
    return words + [crc(words)]


def show(title, words):
    print(title)
    for word in words:
        print(f"  {word:08X}")


def main():
    if request(OP_WRITE, 1, 1, [1]) != KNOWN_REQUEST or response(OP_WRITE, 1, STATUS_OK) != KNOWN_RESPONSE:
        sys.exit("config_example: the packing no longer matches the testbench's configuration vectors")

    # DELAY2 = 15, the delay that bank 2 takes in the deskew case (skews 32, 0, 17, 5)
    bank = 2
    delay = 15
    show(f"write DELAY{bank} = {delay}", request(OP_WRITE, REGISTER_DELAY + bank, 1, [delay]))
    show("its response", response(OP_WRITE, REGISTER_DELAY + bank, STATUS_OK))

    # STATUS once every bank is trained and aligned with no slip: aligned (bit 0), trained (bits 7:4)
    status = 0xF << 4 | 1
    show("read STATUS", request(OP_READ, REGISTER_STATUS, 1))
    show(f"its response, STATUS = 0x{status:08X}", response(OP_READ, REGISTER_STATUS, STATUS_OK, [status]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
