#!/usr/bin/env python3
"""A stamp of SHA-256 sums that is rewritten only when its inputs' content changes."""
import hashlib
import os
import sys


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main(argv):
    if len(argv) < 2:
        sys.exit("usage: stamp.py STAMP FILE ..")
    stamp, inputs = argv[1], argv[2:]
    text = "".join(f"{digest(path)}  {path}\n" for path in inputs)
    try:
        with open(stamp) as handle:
            if handle.read() == text:
                return
    except FileNotFoundError:
        pass
    os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
    with open(stamp + ".tmp", "w") as handle:
        handle.write(text)
    os.replace(stamp + ".tmp", stamp)


if __name__ == "__main__":
    main(sys.argv)
