#!/usr/bin/env python3
"""Write a digest of a stage's inputs, touching the stamp file only when it changes.

Make compares the stamp's date with the stage's outputs, so a stage reruns when
the content of its inputs changes, not when a file is merely touched.
"""

import argparse
import hashlib
import os
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stamp")
    parser.add_argument("files", nargs="*")
    parser.add_argument("--value", action="append", default=[], help="a setting that the stage reads")
    args = parser.parse_args()

    digest = hashlib.sha256()
    lines = []
    for value in args.value:
        digest.update(b"value\0" + value.encode() + b"\0")
        lines.append(f"value {value}")
    for path in args.files:
        if not os.path.isfile(path):
            sys.exit(f"stamp: input {path} is missing")
        file_digest = hashlib.sha256()
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                file_digest.update(block)
        digest.update(b"file\0" + path.encode() + b"\0" + file_digest.digest())
        lines.append(f"{file_digest.hexdigest()[:16]} {path}")
    text = f"{digest.hexdigest()}\n" + "\n".join(lines) + "\n"

    old = None
    if os.path.exists(args.stamp):
        with open(args.stamp) as handle:
            old = handle.read()
    if old != text:
        os.makedirs(os.path.dirname(args.stamp) or ".", exist_ok=True)
        with open(args.stamp, "w") as handle:
            handle.write(text)


if __name__ == "__main__":
    main()
